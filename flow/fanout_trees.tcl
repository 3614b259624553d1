# largest load in pF that each buffer drives within a 0.4 ns transition at the
# slow corner, read off the kit's slow Liberty at a 0.4 ns input transition.
# Sized to the kit's limit of 2.5 ns instead, a stage may take 1.5 ns or more,
# and the five stages from the port would take more than the 5.4 ns that the
# functional mode leaves the scan_en paths.
set ::fanout_buffers {
  sg13g2_buf_1 0.062
  sg13g2_buf_2 0.123
  sg13g2_buf_4 0.244
  sg13g2_buf_8 0.492
  sg13g2_buf_16 0.982
}

# fewest groups of at most size by recursive bisection, each cut across the
# longer side of the box at a whole number of groups
proc alc_fanout_split {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]

  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]

  return [concat \
    [alc_fanout_split [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [alc_fanout_split [lrange $sorted $first end] $size]]
}

# a point inside a macro or its halo moves to the nearest side outside it.
# Left inside, tree buffers were legalized up to 125 um from their centroid.
proc alc_fanout_clear {x y} {
  if {![info exists ::fanout_keepouts]} {
    set ::fanout_keepouts {}
    set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set halo [expr {[[$inst getHalo] xMin] + $margin}]
      lappend ::fanout_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach keepout $::fanout_keepouts {
    lassign $keepout x_low y_low x_high y_high
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
    set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
      [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# buffer tree of the least depth on the sinks of a net, returns the buffers
# of each level from the sinks up
proc alc_fanout_tree {net_name max_fanout label} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set core [$block getCoreArea]
  set microns [$block getDbUnitsPerMicron]
  set wire_cap [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e6}]

  # sinks with their pin caps at the slow corner
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_lib_pins *_slow_*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    lappend nodes [list $x $y $iterm [get_property [lindex $pin 0] capacitance]]
  }
  foreach node $nodes {
    [lindex $node 2] disconnect
  }

  set levels {}
  while {[llength $nodes] > $max_fanout} {
    set level [expr {[llength $levels] + 1}]
    set above {}
    foreach cluster [alc_fanout_split $nodes $max_fanout] {
      set xs [lmap node $cluster {lindex $node 0}]
      set ys [lmap node $cluster {lindex $node 1}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

      # pin caps and a steiner length, the half perimeter times the usual
      # factor for the pin count
      set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
      set pins [expr {[llength $cluster] + 1}]
      set load [expr {$half_perimeter * (1.0 + 0.07 * max(0, $pins - 3)) * $wire_cap}]
      foreach node $cluster {
        set load [expr {$load + [lindex $node 3]}]
      }
      foreach {cell limit} $::fanout_buffers {
        if {$load <= $limit} break
      }
      set master [$db findMaster $cell]

      set name "fanout_${label}_${level}_[llength $above]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      foreach node $cluster {
        [lindex $node 2] connect $output
      }

      # at the centroid, inside the core and outside the macros and their halos
      set width [$master getWidth]
      set height [$master getHeight]
      lassign [alc_fanout_clear $x $y] x y
      set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set bottom [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $buffer setLocation $left $bottom
      $buffer setPlacementStatus PLACED

      set pin [get_lib_pins *_slow_*/$cell/A]
      lappend above [list [expr {$left + $width / 2}] [expr {$bottom + $height / 2}] \
        [$buffer findITerm A] [get_property [lindex $pin 0] capacitance]]
    }
    lappend levels [llength $above]
    set nodes $above
  }

  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  return $levels
}

# nets of more than 8 sinks that reach scan enables and asynchronous resets
# or sets alone, named after their port where a port buffer drives them.
# Every other such net carries functional timing and stays with repair_design.
set max_fanout 8
set block [ord::get_db_block]
set planned {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]]} continue
  set sinks 0
  set controls 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
      if {[[$iterm getMTerm] getName] in {SCE RESET_B SET_B}} {
        incr controls
      }
    }
  }
  if {$sinks <= $max_fanout || $controls < $sinks} continue
  set label [$net getName]
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    foreach bterm [[[$driver findITerm A] getNet] getBTerms] {
      set label [$bterm getName]
    }
  }
  lappend planned [list $sinks $net [string map {[ _ ] _} $label]]
}
utl::info FLW 932 "[llength $planned] nets of more than $max_fanout sinks for planned trees"

# largest first
foreach entry [lsort -integer -decreasing -index 0 $planned] {
  lassign $entry sinks net label
  set bound 0
  set count $sinks
  while {$count > $max_fanout} {
    set count [expr {($count + $max_fanout - 1) / $max_fanout}]
    incr bound $count
  }
  set levels [alc_fanout_tree [$net getName] $max_fanout $label]

  # a buffer that drives the tree's top level carries its long wires
  set output [$net getFirstOutput]
  if {$output ne "NULL" && [regexp {^sg13g2_buf_[124]$} [[[$output getInst] getMaster] getName]]} {
    [$output getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
  utl::info FLW 933 "$label ([$net getName]): $sinks sinks, [tcl::mathop::+ {*}$levels] buffers ([join $levels { + }] from the sinks up), bound $bound"
}
