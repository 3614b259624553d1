# a register outside its slice prints a FAIL line and the script exits with 1

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {ODB SLICE_MAP} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not given or does not exist"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slice_rows [expr {[info exists ::env(SLICE_ROWS)] ? $::env(SLICE_ROWS) : 2}]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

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

# the slice of a pin, the SLICE_ROWS rows nearest to it across its channel
proc slice_box {macro pin macros core row_height slice_rows} {
  set row_count [expr {[$core dy] / $row_height}]
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set first [expr {round(($y - [$core yMin]) / double($row_height) - $slice_rows / 2.0)}]
  set first [expr {max(0, min($first, $row_count - $slice_rows))}]
  set y_low [expr {[$core yMin] + $first * $row_height}]
  set y_high [expr {$y_low + $slice_rows * $row_height}]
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
  return [list $x_low $y_low $x_high $y_high]
}

set map [open $::env(SLICE_MAP)]
set boxes [dict create]
set checked 0
set inside 0
set header 1
set line_number 0
while {[gets $map line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$header} {
    if {[lrange [split $line ,] 0 2] ne {bus bit slice}} {
      fail "slice map line $line_number: header is not bus,bit,slice\[,depth\]"
    }
    set header 0
    continue
  }
  set fields [split $line ,]
  lassign $fields bus bit anchor
  if {[llength $fields] ni {3 4} || ![string is integer -strict $bit] || [llength [split $anchor /]] != 2} {
    fail "slice map line $line_number: cannot read '$line'"
    continue
  }
  incr checked
  set key "[string map {[ \\[ ] \\]} $bus]\\\[$bit\\\]"
  if {![dict exists $registers $key]} {
    fail "$bus\[$bit\]: no such register"
    continue
  }
  set register [dict get $registers $key]
  if {![dict exists $boxes $anchor]} {
    lassign [split $anchor /] macro_name pin_name
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL" || [$macro findITerm $pin_name] eq "NULL"} {
      fail "$bus\[$bit\]: no pin $anchor"
      continue
    }
    dict set boxes $anchor [slice_box $macro [[$macro findITerm $pin_name] getBBox] $macros $core $row_height $slice_rows]
  }
  if {![$register isPlaced]} {
    fail "$bus\[$bit\]: not placed"
    continue
  }
  lassign [dict get $boxes $anchor] x_low y_low x_high y_high
  set box [$register getBBox]
  set dx [expr {max(0, $x_low - [$box xMin], [$box xMax] - $x_high)}]
  set dy [expr {max(0, $y_low - [$box yMin], [$box yMax] - $y_high)}]
  if {$dx || $dy} {
    fail "$bus\[$bit\] at ([um [$box xMin]], [um [$box yMin]]) lies [um $dx] um in x and [um $dy] um in y outside the slice of $anchor ([um $x_low] [um $y_low] [um $x_high] [um $y_high])"
  } else {
    incr inside
  }
}
close $map
if {$header || !$checked} {
  fail "slice map $::env(SLICE_MAP) holds no registers"
}

puts "slices: $inside of $checked registers inside their [llength [lsort -unique [dict values $boxes]]] slices, $::failures failures"
if {$::failures} {
  exit 1
}
puts "SLICES PASS"
