# every constant pin got a tie cell of its own at the floorplan. Pins of one
# kind and level share a tie again here, at most 8 to a tie and within a short
# span, now that global placement has put them in place: register resets, the
# pins of each SRAM, the spare cells, and other inputs.
set max_fanout 8
set span_um 80
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set span [expr {$span_um * $microns}]

# tie loads by level and kind
set loads [dict create]
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]

  # ties on ports, such as the scan outputs, stay for the scan stitching
  if {$net ne "NULL" && [llength [$net getBTerms]]} continue
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set kind [$load getName]
      } elseif {[string match spare_* [$load getName]]} {
        set kind spare
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        set kind reset
      } else {
        set kind other
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend loads [list $master $kind] [list $x $y $iterm]
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr ties
}

# groups in serpentine order over bands of the span's height, closed at the
# fanout limit or where the next pin would stretch the group past the span
set shared 0
dict for {key pins} $loads {
  lassign $key master kind
  set ordered [lsort -integer -index 1 $pins]
  set bands [dict create]
  foreach pin $ordered {
    dict lappend bands [expr {[lindex $pin 1] / $span}] $pin
  }
  set sequence {}
  set flip 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {$flip} { set row [lreverse $row] }
    lappend sequence {*}$row
    set flip [expr {!$flip}]
  }

  set groups {}
  set group {}
  foreach pin $sequence {
    if {[llength $group]} {
      set xs [lmap member [concat $group [list $pin]] {lindex $member 0}]
      set ys [lmap member [concat $group [list $pin]] {lindex $member 1}]
      set stretch [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] >= $max_fanout || $stretch > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
  }
  if {[llength $group]} { lappend groups $group }

  set port [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set width [[[ord::get_db] findMaster $master] getWidth]
  foreach group $groups {
    set name "tie_${kind}_${shared}"
    set name [string map {. _} $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port] connect $net
    set x 0
    set y 0
    foreach member $group {
      [lindex $member 2] connect $net
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # a tie of an SRAM goes beside its pins, just outside the halo, where
    # detailed placement legalizes it. Left to density, such ties drifted up to
    # 560 um and across other macros, and Metal5 over the macros overflowed.
    if {$kind ni {reset other spare}} {
      set macro [$block findInst $kind]
      set box [$macro getBBox]
      set halo [$macro getHalo]
      if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set x [expr {[$box xMax] + [$halo xMax] + $width}]
      } else {
        set x [expr {[$box xMin] - [$halo xMin] - 2 * $width}]
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr shared
  }
}
utl::info FLW 961 "$ties tie cells replaced by $shared shared ones, at most $max_fanout pins within $span_um um each"
