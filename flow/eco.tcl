# Timing ECO on the routed block, a scripted stage after the final database.
# Reads 6_final.odb with both corners' views and the extracted parasitics
# (sign-off's, when given), buffers bare ports, repairs slew and fanout, setup and then hold with the flow's margins,
# legalizes only the new and resized cells, reroutes the nets that they touch
# and writes 6_1_fill.odb for the ECO variant, whose report and GDS the
# Makefile then makes. Inputs: ALC_ECO_SOURCE (results folder of the routed
# block), RESULTS_DIR and REPORTS_DIR of the variant.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ALC_ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
# Sign-off's own extraction when ALC_ECO_SPEF_DIR names its parasitics
# folder (one SPEF a corner, with its via resistances), else the flow's.
foreach corner $::env(CORNERS) {
  set spef $source/6_final.spef
  if {[info exists ::env(ALC_ECO_SPEF_DIR)] && $::env(ALC_ECO_SPEF_DIR) ne ""} {
    set spef [glob $::env(ALC_ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} { utl::error FLW 971 "no single $corner SPEF in $::env(ALC_ECO_SPEF_DIR)" }
  }
  utl::info FLW 972 "corner $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
# A net that repair resizes a cell on, swaps pins on or buffers loses its
# extracted parasitics. With no source of estimates it then falls back to the
# wire-load model, which has no wire here (EST-0027): route-4's ECO read setup
# +0.055 ns after repair on a path that sign-off then put at -0.441 ns. With
# placement as the source such nets are estimated again from their pins.
est::set_parasitics_src placement
set block [ord::get_db_block]

proc state {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $result
}

proc slacks {when} {
  puts "ECO $when: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}
slacks before
remove_fillers
set before [state]
global_route -start_incremental
# a buffer at each port that has none (flow/port_buffers.tcl)
source $::env(ALC_FLOW_DIR)/port_buffers.tcl
alc_buffer_bare_ports sg13g2_buf_2 sg13g2_buf_4
# Slew and capacitance with a margin of 20%: rerouted nets come out longer
# than the estimate of the new ones (eco-3: 20 SRAM data inputs over the
# kit's 0.5952 ns at sign-off after a plain repair_design).
repair_design -slew_margin 20 -cap_margin 20
# repair_design judges a net by its own wire model, which put route-4's
# 203 um net from a sg13g2_buf_1 to u_ref_bank1 B_ADDR[0] at 0.408 ns where
# the extraction gives 0.656 ns against the kit's 0.5952 ns. An SRAM input
# over 85% of that limit on the extracted net gets a sg13g2_buf_4 at its
# driver, which then drives the long wire.
proc alc_fix_macro_input_slew {limit} {
  set block [ord::get_db_block]
  set fixed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.85 * $limit} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found x y
      set name "slew_buffer_[$inst getName]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 974 [format "%s/%s: slew %.3f ns, buffered at its driver" [$inst getName] [[$iterm getMTerm] getName] $slew]
      incr fixed
    }
  }
  utl::info FLW 975 "$fixed SRAM inputs buffered for slew"
}
alc_fix_macro_input_slew 0.5952
# Setup margin of 0.15 ns: the nets that repair changes are only estimated
# until they are routed, and clean-2's ECO, repaired to +0.054 ns with the
# flow's 0.05 ns, read -0.019 ns at sign-off on one lane 1 adder path.
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set after [state]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 970 "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
slacks "after repair, before routing"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
# Rerouted nets can break antenna rules again, and the fillers are out of
# the way here: diodes and another detailed route, up to three rounds.
set rounds 0
while {$rounds < 3 && [check_antennas]} {
  repair_antennas
  check_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
utl::info FLW 973 "ECO: $rounds rounds of antenna repair"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO DONE"
