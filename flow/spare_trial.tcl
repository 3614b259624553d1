# metal-only change on a copy of the signed block: a spare NAND2 of the
# register port's group takes the outputs of two registers beside it, and
# the group's flip-flop registers the result. A register output that already
# drives 8 pins is split by the group's spare buffer first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ALC_TRIAL_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::started [clock milliseconds]

proc step {what} {
  set now [clock milliseconds]
  puts [format "TRIAL %-40s %6.1f s" $what [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc sinks {net} {
  return [expr {[$net getITermCount] - 1 + [llength [$net getBTerms]]}]
}

# the group nearest a register of the register port, and a register of the
# port beside it
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_ff$} [$inst getName] -> group]} continue
  foreach register $registers {
    set d [distance $inst $register]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $group] }
  }
}
set group [lindex $best 1]
set flop [$block findInst spare_${group}_ff]
set nand [$block findInst spare_${group}_nand]
set buffer [$block findInst spare_${group}_buf]
set near {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set d [distance $flop $inst]
  if {$d <= 150 * $dbu} { lappend near [list $d $inst] }
}
set ranked [lsort -real -index 0 $near]
set other ""
foreach entry $ranked {
  set register [lindex $entry 1]
  set net [[$register findITerm Q] getNet]
  if {$net eq "NULL"} continue
  if {[sinks $net] < 8 && [string match u_regs.* [$register getName]]} {
    set other $register
    break
  }
}

# a logic output at the fanout limit beside the group, if any
set full ""
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^_[0-9]+_$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sinks [$iterm getNet]] != 8 || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set d [distance $flop $inst]
    if {$d <= 150 * $dbu && ($best eq "" || $d < $best)} {
      set best $d
      set full $iterm
    }
  }
}
if {$other eq ""} { utl::error FLW 958 "no register beside group $group" }
utl::info FLW 959 [format "trial on group %s: %s and %s" $group [$other getName] \
  [expr {$full ne "" ? "[[$full getNet] getName] at the fanout limit" : "no net at the limit within 150 um"}]]
step "read and choose"

# rewire. A held spare cannot be reconnected, so each spare that the change
# uses is released first.
global_route -start_incremental
set ::touched [dict create]
proc rewire {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set ::touched [$old getName] $old }
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set first [[$other findITerm Q] getNet]
if {$full ne ""} {
  set second [$full getNet]
  set moved ""
  foreach iterm [$second getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    if {$moved eq "" || [distance [$iterm getInst] $buffer] < [distance [$moved getInst] $buffer]} { set moved $iterm }
  }
  set split [odb::dbNet_create $block spare_${group}_split]
  rewire [$buffer findITerm A] $second
  rewire [$buffer findITerm X] $split
  rewire $moved $split
  utl::info FLW 960 "[$second getName]: [[$moved getInst] getName] moved behind spare_${group}_buf"
  set second $split
} else {
  foreach entry $ranked {
    if {[lindex $entry 1] ne $other} break
  }
  set second [[[lindex $entry 1] findITerm Q] getNet]
}
rewire [$nand findITerm A] $first
rewire [$nand findITerm B] $second
set result [odb::dbNet_create $block spare_${group}_nand_out]
rewire [$nand findITerm Y] $result
rewire [$flop findITerm D] $result
step "rewire"

foreach net [dict values $::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 969 "[dict size $::touched] nets rerouted: [join [dict keys $::touched] {, }]"
global_route -end_incremental
step "incremental global route"

# the new paths on the global route's estimate, ahead of routing
estimate_parasitics -global_routing
report_checks -path_delay max -to [get_pins spare_${group}_ff/D] -format full_clock_expanded
report_checks -path_delay min -to [get_pins spare_${group}_ff/D] -format full_clock_expanded

detailed_route -output_drc $::env(REPORTS_DIR)/6_trial_drc.rpt -droute_end_iter 64 -verbose 1
step "detailed route"

set violations [check_antennas -report_file $::env(REPORTS_DIR)/trial_antennas.log]
utl::info FLW 953 "$violations antenna violations after the change, no diode added"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step "antenna check and write"
puts "TRIAL DONE"
