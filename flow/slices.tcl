# Bit-sliced placement. Each row of the slice map (bus,bit,slice[,depth]) puts
# one register bit into a horizontal slice that faces an SRAM pin, where slice
# is INSTANCE/PIN of that pin. The slice is SLICE_ROWS rows tall around the pin
# and reaches across the channel from the pin's macro to the next macro. Depth
# places the register along the slice, 0 at the pin and 1 at the far side.
#
# The registers are fixed in their slices through global placement, because
# the timing-driven passes of global placement start at once, on cells still
# heaped in the centre, when a region holds only a few cells (RSZ-2008). Once
# global placement is over, each slice becomes a region that holds its
# registers through every later legalization.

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

set map [open $::env(SLICE_MAP)]
gets $map
set boxes [dict create]
set cursors [dict create]
while {[gets $map line] >= 0} {
  lassign [split [string trim $line] ,] bus bit anchor depth
  if {$bus eq ""} continue
  if {$depth eq ""} {
    set depth 0.0
  }
  set key "[string map {[ \\[ ] \\]} $bus]\\\[$bit\\\]"
  if {![dict exists $registers $key]} {
    utl::error FLW 921 "slice map: no register $bus\[$bit\]"
  }
  set register [dict get $registers $key]

  # the slice, across the channel that the pin faces
  if {![dict exists $boxes $anchor]} {
    lassign [split $anchor /] macro_name pin_name
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL" || [$macro findITerm $pin_name] eq "NULL"} {
      utl::error FLW 922 "slice map: no pin $anchor"
    }
    set pin [[$macro findITerm $pin_name] getBBox]
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set y_low [expr {[$core yMin] + ($row - $slice_rows / 2) * $row_height}]
    set y_high [expr {$y_low + $slice_rows * $row_height}]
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
    dict set boxes $anchor [list $x_low $y_low $x_high $y_high $facing]
  }
  lassign [dict get $boxes $anchor] x_low y_low x_high y_high facing

  # next free site at this depth, in the emptier row of the slice
  set width [expr {round(($x_high - $x_low) * $depth)}]
  set start [expr {$facing eq "east" ? $x_low + $width : $x_high - $width}]
  set best ""
  for {set row 0} {$row < $slice_rows} {incr row} {
    set cursor_key [list $x_low $y_low $row $depth $facing]
    set cursor [expr {[dict exists $cursors $cursor_key] ? [dict get $cursors $cursor_key] : $start}]
    set used [expr {abs($cursor - $start)}]
    if {$best eq "" || $used < [lindex $best 1]} {
      set best [list $row $used $cursor $cursor_key]
    }
  }
  lassign $best row used cursor cursor_key
  set cell_width [[$register getMaster] getWidth]
  if {$facing eq "east"} {
    set x $cursor
    dict set cursors $cursor_key [expr {$cursor + $cell_width}]
  } else {
    set x [expr {$cursor - $cell_width}]
    dict set cursors $cursor_key $x
  }
  set sites [expr {($x - [$core xMin]) / double($site_width)}]
  set sites [expr {$facing eq "east" ? ceil($sites) : floor($sites)}]
  set x [expr {[$core xMin] + int($sites) * $site_width}]
  if {$x < $x_low || $x + $cell_width > $x_high} {
    utl::error FLW 924 "slice map: the slice of $anchor is full at depth $depth"
  }
  set y [expr {$y_low + $row * $row_height}]
  foreach site_row [$block getRows] {
    set row_box [$site_row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $cell_width} {
      $register setOrient [$site_row getOrient]
      break
    }
  }
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  lappend ::slices [list $register $x_low $y_low $x_high $y_high]
}
close $map
utl::info FLW 923 "[llength $::slices] registers fixed in [llength [lsort -unique [lmap box [dict values $boxes] {lrange $box 0 3}]]] slices"
