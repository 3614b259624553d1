# spare groups for metal-only changes, placed after global placement. Every
# input goes to a seed tie of its level, which flow/tie_share.tcl then shares
# out among the spares alone, and the flip-flops join their clock and scan
# enable here so that the tree builder and the scan stitching take them as
# ordinary registers.
set ::spare_mix {
  ff    sg13g2_sdfrbpq_1
  nand  sg13g2_nand2_1
  nor   sg13g2_nor2_1
  inv0  sg13g2_inv_1
  inv1  sg13g2_inv_1
  mux   sg13g2_mux2_1
  xor   sg13g2_xor2_1
  ao    sg13g2_a21o_1
  oa    sg13g2_o21ai_1
  buf   sg13g2_buf_4
}
set spare_groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : 70}]
set spare_reach_um 140
set spare_cfg_flops 4
set spare_focus {
  {u_cfg_port u_regs} 2
  {u_sequencer} 2
  {u_bin_update} 1
  {u_tap_out} 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]
}

# registers by unit
set registers {}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  if {![spare_is_register $inst]} continue
  lassign [spare_center $inst] x y
  lappend registers [list $x $y]
  dict lappend unit_registers [lindex [split [$inst getName] .] 0] [list $x $y]
}

# cover: greedy over 20 um bins, each pick taking the bin whose reach holds
# the most registers still without a group
set bin [expr {20 * $dbu}]
set reach [expr {$spare_reach_um * $dbu}]
set bins [dict create]
foreach point $registers {
  lassign $point x y
  dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $point
}
set keys [dict keys $bins]
set span [expr {$reach / $bin + 1}]
set near [dict create]
foreach key $keys {
  lassign [lindex [dict get $bins $key] 0] x y
  set list {}
  foreach other $keys {
    if {abs([lindex $other 0] - [lindex $key 0]) > $span || abs([lindex $other 1] - [lindex $key 1]) > $span} continue
    set inside 1
    foreach point [dict get $bins $other] {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $reach} { set inside 0; break }
    }
    if {$inside} { lappend list $other }
  }
  dict set near $key $list
}
set open [dict create]
foreach key $keys { dict set open $key [llength [dict get $bins $key]] }
set centers {}
while {[dict size $open]} {
  set best ""
  set best_count 0
  foreach key $keys {
    set count 0
    foreach other [dict get $near $key] {
      if {[dict exists $open $other]} { incr count [dict get $open $other] }
    }
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  if {$best eq ""} {
    # a bin whose own registers lie further apart than the reach
    set best [lindex [dict keys $open] 0]
    dict unset open $best
  }
  foreach other [dict get $near $best] { dict unset open $other }
  lappend centers [lindex [dict get $bins $best] 0]
}
set cover [llength $centers]

# the rest go where a change is likeliest, in proportion to the registers of
# each unit, control units counted twice
set weights {}
set total 0
foreach {units weight} $spare_focus {
  set points {}
  foreach unit $units {
    if {[dict exists $unit_registers $unit]} { lappend points {*}[dict get $unit_registers $unit] }
  }
  lappend weights [list $points [expr {$weight * [llength $points]}]]
  incr total [expr {$weight * [llength $points]}]
}
set extra [expr {max(0, $spare_groups - $cover)}]
set given 0
set focus_centers {}
foreach entry $weights {
  lassign $entry points weight
  set count [expr {round(double($extra) * $weight / $total)}]
  if {$entry eq [lindex $weights end]} { set count [expr {$extra - $given}] }
  incr given $count
  if {$count <= 0} { lappend focus_centers {}; continue }

  # k-means over the unit's registers, seeded along their order by x
  set sorted [lsort -integer -index 0 $points]
  set means {}
  for {set index 0} {$index < $count} {incr index} {
    lappend means [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      set nearest 0
      set distance ""
      set index 0
      foreach mean $means {
        set d [expr {hypot([lindex $point 0] - [lindex $mean 0], [lindex $point 1] - [lindex $mean 1])}]
        if {$distance eq "" || $d < $distance} { set distance $d; set nearest $index }
        incr index
      }
      lassign [lindex $sums $nearest] sx sy sn
      lset sums $nearest [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$sn + 1}]]
    }
    set means [lmap mean $means sum $sums {
      lassign $sum sx sy sn
      expr {$sn ? [list [expr {$sx / $sn}] [expr {$sy / $sn}]] : $mean}
    }]
  }

  # each centre moves onto its nearest register, inside the cell area
  set snapped {}
  foreach mean $means {
    set best ""
    foreach point $points {
      set d [expr {hypot([lindex $point 0] - [lindex $mean 0], [lindex $point 1] - [lindex $mean 1])}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $point] }
    }
    lappend snapped [lindex $best 1]
  }
  lappend focus_centers $snapped
  lappend centers {*}$snapped
}

# cfg flops go with the groups nearest the clk_cfg registers
set cfg_net [[$block findBTerm clk_cfg] getNet]
set cfg_x 0
set cfg_y 0
set cfg_count 0
foreach iterm [$cfg_net getITerms] {
  set inst [$iterm getInst]
  if {![spare_is_register $inst]} continue
  lassign [spare_center $inst] x y
  incr cfg_x $x
  incr cfg_y $y
  incr cfg_count
}
if {!$cfg_count} { utl::error FLW 954 "no clk_cfg register for the spare flip-flops" }
set cfg_x [expr {$cfg_x / $cfg_count}]
set cfg_y [expr {$cfg_y / $cfg_count}]
set ranked {}
set index 0
foreach center $centers {
  lappend ranked [list [expr {hypot([lindex $center 0] - $cfg_x, [lindex $center 1] - $cfg_y)}] $index]
  incr index
}
set cfg_groups [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_cfg_flops - 1}]] {lindex $entry 1}]

# seeds, clock and scan enable
set seed_low [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] tie_spare_seed_low]
set seed_high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] tie_spare_seed_high]
set low [odb::dbNet_create $block tie_spare_seed_low_net]
set high [odb::dbNet_create $block tie_spare_seed_high_net]
[$seed_low findITerm L_LO] connect $low
[$seed_high findITerm L_HI] connect $high
set dsp_net [[$block findBTerm clk_dsp] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} { utl::error FLW 955 "no scan enable net for the spare flip-flops" }

proc spare_flop {name x y clock} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $name]
  [$inst findITerm D] connect $::spare_low
  [$inst findITerm RESET_B] connect $::spare_high
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SCE] connect $::spare_enable
  set output [odb::dbNet_create $block "${name}_q"]
  [$inst findITerm Q] connect $output
  [$inst findITerm SCD] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set ::spare_low $low
set ::spare_high $high
set ::spare_enable $scan_enable

# groups, two rows of five cells at the centre, legalized by detailed placement
set row [[lindex [$block getRows] 0] getSite]
set height [$row getHeight]
set index 0
set cells 0
foreach center $centers {
  lassign $center x y
  set group [format %02d $index]
  set offset 0
  set slot 0
  foreach {role master} [concat $::spare_mix [expr {$index in $cfg_groups ? {cfgff sg13g2_sdfrbpq_1} : {}}]] {
    set name spare_${group}_$role
    set cell_x [expr {$x + $offset - 12 * $dbu}]
    set cell_y [expr {$y + ($slot % 2) * $height}]
    if {$role eq "ff"} {
      set inst [spare_flop $name $cell_x $cell_y $dsp_net]
    } elseif {$role eq "cfgff"} {
      set inst [spare_flop $name $cell_x $cell_y $cfg_net]
    } else {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
    }
    if {$slot % 2} { incr offset [[$inst getMaster] getWidth] }
    incr slot
    incr cells
  }
  incr index
}
utl::info FLW 956 "$index spare groups, $cover for reach and [expr {$index - $cover}] in the units of likely change, $cells cells, [llength $cfg_groups] of them with a clk_cfg flip-flop"
