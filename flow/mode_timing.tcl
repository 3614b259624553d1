# func mode as sign-off reads it, scan_en and scan_mode held at 0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ALC_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(ALC_REPORT_SPEF)] && $::env(ALC_REPORT_SPEF) ne ""} {
  read_spef $::env(ALC_REPORT_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# constraints after the parasitics, so that the port budgets count from the
# register nearest this layout's mean arrival
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {![string match 3_* [file tail $::env(ALC_REPORT_DB)]]}]
read_sdc $::env(ALC_SDC_FILE)

set report [open $::env(OUT) w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(OUT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(OUT)
report_checks -path_delay max -fields {slew cap fanout} >> $::env(OUT)
puts "MODE TIMING DONE"
