# worst slack of each interface and of each capturing clock, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ALC_REPORT_DB)
read_spef $::env(ALC_REPORT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ALC_SDC_FILE)

proc worst {side args} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    lappend slacks [get_property $path_end slack]
  }
  if {![llength $slacks]} {
    error "no timed path $args"
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

set interfaces {
  observation inputs obs_*
  reference inputs ref_*
  tap inputs tap_*
  tap outputs tap_*
  register_port inputs cfg_*
  register_port outputs cfg_*
}
set report [open $::env(OUT) w]
puts $report [format "%-14s %-8s %-6s %10s %10s" interface side corner setup_ns hold_ns]
foreach {name side pattern} $interfaces {
  if {$side eq "inputs"} {
    set through [list -from [get_ports $pattern -filter "direction == input"]]
  } else {
    set through [list -to [get_ports $pattern -filter "direction == output"]]
  }
  puts $report [format "%-14s %-8s %-6s %10s %10s" $name $side $::env(CORNERS) \
    [worst max {*}$through] [worst min {*}$through]]
}
foreach clock {clk_dsp clk_cfg} {
  set through [list -to [get_clocks $clock]]
  puts $report [format "%-14s %-8s %-6s %10s %10s" $clock all $::env(CORNERS) \
    [worst max {*}$through] [worst min {*}$through]]
}
close $report
puts "PORT TIMING DONE"
