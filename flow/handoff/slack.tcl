# runs in openroad on the database or in sta on the netlist.

set corner $::env(CORNERS)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
if {[info exists ::env(HANDOFF_ODB)]} {
  read_db $::env(HANDOFF_ODB)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design alc
}
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)

proc worst {side args} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    lappend slacks [get_property $path_end slack]
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.6f [tcl::mathfunc::min {*}$slacks]]
}

set inputs [all_inputs -no_clocks]
set output [open $::env(HANDOFF_OUT) w]
foreach side {max min} check {setup hold} {
  puts $output "$::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $check all [worst $side]"
  puts $output "$::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $check inputs [worst $side -from $inputs]"
  puts $output "$::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $check outputs [worst $side -to [all_outputs]]"
}
close $output
puts "SLACK DONE"
