# chain 7 takes every clk_cfg flop, chains 0 to 6 share the clk_dsp flops in
# vertical strips and run down and back up, so both ends lie near the north pins

# hooks are sourced inside a proc, the procs below share these
set ::block [ord::get_db_block]
set ::core [$::block getCoreArea]
set ::band [expr {20 * [$::block getDbUnitsPerMicron]}]

proc flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through horizontal bands, from the top down or from the bottom up
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [flop_xy $flop] x y
    set row [expr {$direction eq "down" ? ([$::core yMax] - $y) / $::band : ($y - [$::core yMin]) / $::band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc u_turn {flops} {
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [flop_xy $flop] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set left [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set right [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [serpentine $left down] [serpentine $right up]]
}

# A synchronizer's first stage goes right ahead of its second stage, so that
# it feeds that flop alone, and a chain ends on a reset flop outside every
# synchronizer, so that scan_out is known after reset.
proc second_stage {flop} {
  set name [$flop getName]
  if {![regexp {^(.*)\.stage1_q\$} $name -> prefix]} {
    return ""
  }
  foreach stage {stage2_q q} {
    foreach inst [$::block getInsts] {
      if {[string match "$prefix.$stage\$*" [$inst getName]]} {
        return $inst
      }
    }
  }
  utl::error FLW 941 "no second stage for $name"
}

proc order_syncs {chains} {
  set moves {}
  foreach chain $chains {
    foreach flop $chain {
      set next [second_stage $flop]
      if {$next ne ""} {
        lappend moves $flop $next
      }
    }
  }
  foreach {first next} $moves {
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $first}]
    set chains [lmap chain $chains {
      set at [lsearch -exact $chain $next]
      expr {$at < 0 ? $chain : [linsert $chain $at $first]}
    }]
  }
  return $chains
}

proc can_end {flop} {
  set name [$flop getName]
  return [expr {[string match {*_DFF*_PN*} $name] && ![string match *sync* $name] && ![string match u_reset_* $name]}]
}

# the chain's last flop, the one nearest to where its U ends
proc last_flop {flops candidates} {
  set x_high [tcl::mathfunc::max {*}[lmap flop $flops {lindex [flop_xy $flop] 0}]]
  set best ""
  foreach flop $candidates {
    lassign [flop_xy $flop] x y
    set distance [expr {abs($x_high - $x) + abs([$::core yMax] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop]
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "no reset flop left to end a chain on"
  }
  return [lindex $best 1]
}

proc build_chains {strips} {
  set candidates [lsearch -all -inline -not [lmap flop [concat {*}$strips] {expr {[can_end $flop] ? $flop : ""}}] {}]
  set lasts {}
  foreach strip $strips {
    set last [last_flop $strip $candidates]
    set candidates [lsearch -all -inline -not -exact $candidates $last]
    lappend lasts $last
  }
  set chains {}
  foreach strip $strips last $lasts {
    foreach other $lasts {
      set strip [lsearch -all -inline -not -exact $strip $other]
    }
    lappend chains [concat [u_turn $strip] [list $last]]
  }
  return [order_syncs $chains]
}

proc odb_insts {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![string match *lgcp* [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

set cfg_flops [odb_insts [all_registers -edge_triggered -clock clk_cfg -cells]]
set dsp_flops [odb_insts [all_registers -edge_triggered -clock clk_dsp -cells]]
foreach flop [concat $cfg_flops $dsp_flops] {
  if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
    utl::error FLW 943 "[$flop getName] is no scan flop"
  }
}

set by_x [lsort -integer -index 0 [lmap flop $dsp_flops {list [lindex [flop_xy $flop] 0] $flop}]]
set count [llength $by_x]
set strips {}
for {set chain 0} {$chain < 7} {incr chain} {
  set low [expr {$count * $chain / 7}]
  set high [expr {$count * ($chain + 1) / 7 - 1}]
  lappend strips [lmap entry [lrange $by_x $low $high] {lindex $entry 1}]
}
set chains [concat [build_chains $strips] [build_chains [list $cfg_flops]]]

# port buffers at the pins
proc port_buffer {port name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core yMin]), [$::core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# stitching
set index 0
foreach chain $chains {
  set input [port_buffer "scan_in\[$index\]" "scan_in_buffer_$index"]
  [$input findITerm A] connect [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set previous [odb::dbNet_create $::block "scan_in_$index"]
  [$input findITerm X] connect $previous
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "[$flop getName]_scan"]
      [$flop findITerm Q] connect $previous
    }
  }

  # the RTL ties scan_out low, the tie cell gives way to an output buffer
  set out_net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      utl::error FLW 944 "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set output [port_buffer "scan_out\[$index\]" "scan_out_buffer_$index"]
  [$output findITerm A] connect $previous
  [$output findITerm X] connect $out_net

  utl::info FLW 940 "scan chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
  incr index
}

# placeholders that no chain took
set left 0
foreach inst [$::block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SCD]
  if {[$scan_input getNet] eq [[$inst findITerm Q] getNet]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 945 "$left scan flops are in no chain"
}
