# worst setup and hold paths through each net that the change touched and
# into each register that it feeds, in func mode as sign-off reads it, on one
# database and its extraction at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ALC_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(ALC_REPORT_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ALC_SDC_FILE)
set block [ord::get_db_block]

proc worst {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} { return "none" }
  set end [lindex $ends 0]
  return [format "%.3f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set report [open $::env(OUT) w]
set in [open $::env(ALC_ECO1_NETS)]
foreach name [split [string trim [read $in]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    puts $report "net $name | absent"
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { utl::error FLW 993 "net $name is in the database but not found by name in timing" }
  puts $report "net $name | [worst max -through $net] | [worst min -through $net]"
}
close $in

set in [open [file join [file dirname $::env(ALC_ECO1_NETS)] eco1_endpoints.txt]]
while {[gets $in line] >= 0} {
  set split [string first " " $line]
  set pin [string range $line 0 [expr {$split - 1}]]
  set what [string range $line [expr {$split + 1}] end]
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { utl::error FLW 994 "no cell for endpoint $pin" }
  set pins [get_pins -quiet $pin]
  puts $report "endpoint $pin ($what) | [worst max -to $pins] | [worst min -to $pins]"
}
close $in
close $report
puts "PATHS DONE"
