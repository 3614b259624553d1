source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ALC_ECO_SOURCE)
read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# sign-off's extraction when given, one SPEF a corner
foreach corner $::env(CORNERS) {
  set spef $source/6_final.spef
  if {[info exists ::env(ALC_ECO_SPEF_DIR)] && $::env(ALC_ECO_SPEF_DIR) ne ""} {
    set spef [glob $::env(ALC_ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} { utl::error FLW 971 "no single $corner SPEF in $::env(ALC_ECO_SPEF_DIR)" }
  }
  utl::info FLW 972 "corner $corner parasitics from $spef"
  read_spef -corner $corner $spef
}

# the constraints after the parasitics, so that the port budgets count from
# the register nearest the mean arrival of this layout, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(ALC_SDC_FILE)

# a net that repair resizes a cell on, swaps pins on or buffers loses its
# extracted parasitics and would fall back to the wire-load model, which has
# no wire here (EST-0027), so such nets are estimated from placement again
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

# plain fill out. The decaps went in before routing and stay where they are,
# since moved among routed pins they break Metal1 spacing.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_decap_* $master]} {
    $inst setPlacementStatus FIRM
  }
}
set before [state]
global_route -start_incremental

# bare ports
source $::env(ALC_FLOW_DIR)/port_buffers.tcl
alc_buffer_bare_ports sg13g2_buf_2 sg13g2_buf_4

# slew and capacitance with 20% margin, since rerouted nets come out longer
# than their estimate (eco-3: 20 SRAM data inputs over the limit after a
# plain repair_design)
repair_design -slew_margin 20 -cap_margin 20

# repair_design judges a net by its own wire model, which put route-4's
# 203 um net to u_ref_bank1 B_ADDR[0] at 0.408 ns where the extraction gives
# 0.656 ns against the kit's 0.5952 ns, so an SRAM input over 85% of that
# limit gets a sg13g2_buf_4 at its driver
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

# setup margin of 0.15 ns, since changed nets are only estimated until they
# are routed (clean-2: repaired to +0.054 ns, -0.019 ns at sign-off)
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin $::env(ALC_ECO_HOLD_MARGIN)

# a new net into an SRAM input, or a new sink of an SRAM output, gets its
# diode (flow/macro_diodes.tcl), placed with the new cells
source $::env(ALC_FLOW_DIR)/macro_diodes.tcl
alc_macro_diodes
global_connect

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
alc_fix_diodes

# reroute the nets of changed cells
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

# rerouted nets can break antenna rules again, and with the fillers out of
# the way diodes still fit, so up to three rounds of repair
set rounds 0
while {$rounds < 3 && [check_antennas]} {
  repair_antennas
  check_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
utl::info FLW 973 "ECO: $rounds rounds of antenna repair"
if {[alc_macro_diodes_check] > 0} {
  utl::error FLW 1008 "SRAM pins without a diode within $::alc_diode_reach um after the ECO"
}

# fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO DONE"
