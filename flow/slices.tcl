# Bit-sliced placement. Each row of the slice map (bus,bit,slice) puts one
# register bit into a horizontal slice that faces an SRAM pin, where slice is
# INSTANCE/PIN of that pin. The slice is SLICE_ROWS rows tall around the pin
# and reaches across the channel from the pin's macro to the next macro.

if {![info exists ::env(SLICE_MAP)] || ![file exists $::env(SLICE_MAP)]} {
  utl::warn FLW 920 "no slice map, every register is placed freely"
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set slices [dict create]
set anchors [dict create]
set placed 0
while {[gets $map line] >= 0} {
  lassign [split [string trim $line] ,] bus bit anchor
  if {$bus eq ""} continue
  set key "[string map {[ \\[ ] \\]} $bus]\\\[$bit\\\]"
  if {![dict exists $registers $key]} {
    utl::error FLW 921 "slice map: no register $bus\[$bit\]"
  }

  # one region for each slice, banks that face each other share it
  if {![dict exists $anchors $anchor]} {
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

    # across the channel the pin faces, up to the next macro or the core edge
    if {[$pin xMax] >= [$box xMax]} {
      set x_low [expr {[$box xMax] + [$halo xMax]}]
      set x_high [$core xMax]
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] > [$box xMax] && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
          set x_high [expr {min($x_high, [$other_box xMin] - [[$other getHalo] xMin])}]
        }
      }
    } else {
      set x_high [expr {[$box xMin] - [$halo xMin]}]
      set x_low [$core xMin]
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
          set x_low [expr {max($x_low, [$other_box xMax] + [[$other getHalo] xMax])}]
        }
      }
    }
    set box [list $x_low $y_low $x_high $y_high]
    if {![dict exists $slices $box]} {
      set name "slice_[dict size $slices]"
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
      dict set slices $box [odb::dbGroup_create $region $name]
    }
    dict set anchors $anchor [dict get $slices $box]
  }
  [dict get $anchors $anchor] addInst [dict get $registers $key]
  incr placed
}
close $map
utl::info FLW 923 "$placed registers in [dict size $slices] slices"
