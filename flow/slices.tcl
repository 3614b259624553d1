# each row of the slice map (bus,bit,slice[,depth]) puts one register bit in
# the SLICE_ROWS rows nearest to an SRAM pin (slice is INSTANCE/PIN), depth 0
# at the pin and 1 at the far side of the channel.

# the registers are fixed through global placement, because its timing-driven
# passes start at once on cells still heaped in the centre when a region holds
# only a few cells (RSZ-2008). Afterwards each region is one row tall and only
# a little wider than its registers, which leaves the channel to the logic.

set ::slices {}
if {![info exists ::env(SLICE_MAP)] || ![file exists $::env(SLICE_MAP)]} {
  utl::warn FLW 920 "no slice map, every register is placed freely"
  return
}
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_rows [expr {[info exists ::env(SLICE_ROWS)] ? $::env(SLICE_ROWS) : 2}]
set core [$block getCoreArea]

# registers by name, the part before the cell suffix that synthesis appends
set registers [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isSequential]} {
    dict set registers [lindex [split [$inst getName] {$}] 0] $inst
  }
}

# row segments and the cells already fixed in them
set segments [dict create]
set occupied [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc slice_box {macro pin macros core row_height slice_rows} {
  set row_count [expr {[$core dy] / $row_height}]
  set box [$macro getBBox]
  set halo [$macro getHalo]

  # the rows nearest to the pin, inside the core
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set first [expr {round(($y - [$core yMin]) / double($row_height) - $slice_rows / 2.0)}]
  set first [expr {max(0, min($first, $row_count - $slice_rows))}]
  set y_low [expr {[$core yMin] + $first * $row_height}]
  set y_high [expr {$y_low + $slice_rows * $row_height}]

  # across the channel that the pin faces
  if {[$pin xMax] >= [$box xMax]} {
    set facing east
    set x_low [expr {[$box xMax] + [$halo xMax]}]
    set x_high [$core xMax]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] > [$box xMax] && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
        set x_high [expr {min($x_high, [$other_box xMin] - [[$other getHalo] xMin])}]
      }
    }
  } else {
    set facing west
    set x_high [expr {[$box xMin] - [$halo xMin]}]
    set x_low [$core xMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
        set x_low [expr {max($x_low, [$other_box xMax] + [[$other getHalo] xMax])}]
      }
    }
  }
  return [list $x_low $y_low $x_high $y_high $facing]
}

# free x nearest to target for a cell of this width in one row, between low
# and high, on the site grid of the row segments. Empty when it is full.
proc free_site {segments taken site_width low high width target} {
  set best ""
  foreach segment $segments {
    lassign $segment origin end orient
    set lowest [expr {$origin + int(ceil(max(0, $low - $origin) / double($site_width))) * $site_width}]
    set highest [expr {$origin + int(floor((min($high, $end) - $width - $origin) / double($site_width))) * $site_width}]
    if {$highest < $lowest} continue
    set candidates [list $target]
    foreach interval $taken {
      lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
    }
    foreach x $candidates {
      set x [expr {$origin + int(round(($x - $origin) / double($site_width))) * $site_width}]
      foreach x [list $x [expr {$x - $site_width}] [expr {$x + $site_width}]] {
        if {$x < $lowest || $x > $highest} continue
        set free 1
        foreach interval $taken {
          if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
            set free 0
            break
          }
        }
        if {$free && ($best eq "" || abs($x - $target) < [lindex $best 1])} {
          set best [list $x [expr {abs($x - $target)}] $orient]
        }
      }
    }
  }
  return $best
}

# pack every register at the free site nearest to its depth
set map [open $::env(SLICE_MAP)]
set boxes [dict create]
set placed {}
set gap 0
set header 1
while {[gets $map line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$header} {
    set header 0
    continue
  }
  lassign [split $line ,] bus bit anchor depth
  if {$depth eq ""} {
    set depth 0.0
  }
  set key "[string map {[ \\[ ] \\]} $bus]\\\[$bit\\\]"
  if {![dict exists $registers $key]} {
    utl::error FLW 921 "slice map: no register $bus\[$bit\]"
  }
  set register [dict get $registers $key]
  if {![dict exists $boxes $anchor]} {
    lassign [split $anchor /] macro_name pin_name
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL" || [$macro findITerm $pin_name] eq "NULL"} {
      utl::error FLW 922 "slice map: no pin $anchor"
    }
    set pin [[$macro findITerm $pin_name] getBBox]
    dict set boxes $anchor [slice_box $macro $pin $macros $core $row_height $slice_rows]
  }
  lassign [dict get $boxes $anchor] x_low y_low x_high y_high facing

  set width [[$register getMaster] getWidth]
  set gap [expr {max($gap, 2 * $width)}]
  set reach [expr {($x_high - $x_low - $width) * $depth}]
  set target [expr {$facing eq "east" ? $x_low + $reach : $x_high - $width - $reach}]
  set best ""
  for {set y $y_low} {$y < $y_high} {incr y $row_height} {
    set row_segments [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}]
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set site [free_site $row_segments $taken $site_width $x_low $x_high $width $target]
    if {$site ne "" && ($best eq "" || [lindex $site 1] < [lindex $best 2])} {
      set best [list $y {*}$site]
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "slice map: the slice of $anchor is full"
  }
  lassign $best y x distance orient
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  $register setOrient $orient
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  lappend placed [list $register $y $x [expr {$x + $width}] $x_low $x_high]
}
close $map

# regions, one row tall. Registers closer than two flops share a region, which
# reaches four sites beyond them on either side, room for one flop to be
# resized, but never into the next region or out of the slice.
set clusters [dict create]
foreach entry [lsort -integer -index 2 $placed] {
  lassign $entry register y x_min x_max x_low x_high
  if {[dict exists $clusters $y]} {
    set row [dict get $clusters $y]
    set last [lindex $row end]
    if {$x_min - [lindex $last 1] < $gap} {
      lassign $last low high members limit_low limit_high
      lset row end [list $low [expr {max($high, $x_max)}] [concat $members [list $register]] \
        [expr {max($limit_low, $x_low)}] [expr {min($limit_high, $x_high)}]]
      dict set clusters $y $row
      continue
    }
  }
  dict lappend clusters $y [list $x_min $x_max [list $register] $x_low $x_high]
}
dict for {y row} $clusters {
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $row $i] low high members limit_low limit_high
    set pad [expr {4 * $site_width}]
    set left [expr {max($limit_low, $low - $pad)}]
    set right [expr {min($limit_high, $high + $pad)}]
    if {$i > 0} {
      set previous [lindex $row [expr {$i - 1}] 1]
      set left [expr {max($left, ($previous + $low) / 2)}]
    }
    if {$i < $count - 1} {
      set next [lindex $row [expr {$i + 1}] 0]
      set right [expr {min($right, ($high + $next) / 2)}]
    }
    foreach register $members {
      lappend ::slices [list $register $left $y $right [expr {$y + $row_height}]]
    }
  }
}
utl::info FLW 923 "[llength $placed] registers fixed in [llength [lsort -unique [lmap box [dict values $boxes] {lrange $box 0 3}]]] slices, held by [llength [lsort -unique [lmap entry $::slices {lrange $entry 1 end}]]] regions"
