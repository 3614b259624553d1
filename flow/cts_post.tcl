source $::env(ALC_FLOW_DIR)/clock_tree_edits.tcl
source $::env(ALC_FLOW_DIR)/port_buffers.tcl

# the tree builder can leave more loads on a top buffer than the kit's fanout
# limit of 8 allows, and repair_design skips clock nets. Such loads are shared
# out by location over new buffers of the same kind.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![alc_is_clock_buffer [$driver getInst]]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set sorted [lsort -integer -index 0 [lmap load $loads {list [lindex [$load getAvgXY] 1] $load}]]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
      set name "clkbuf_split_[$net getName]_$group"
      set buffer [odb::dbInst_create $block $master [string map {/ _ [ _ ] _ \\ _} $name]]
      set branch [odb::dbNet_create $block "[$buffer getName]_net"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set x 0
      set y 0
      foreach member $members {
        set load [lindex $member 1]
        lassign [$load getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $branch
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 951 "$count clock buffers added for fanout"
}

split_clock_fanout 8
detailed_placement
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock entry and tree plan
set top [alc_clock_entry clk_dsp sg13g2_buf_16 400]
set ::alc_repeat_um 400
alc_timing_update
alc_report_branches "tree builder" $top
alc_gate_trunk $top sg13g2_buf_16
alc_timing_update
alc_register_stages $top sg13g2_buf_16 0.1
alc_balance_gates $top sg13g2_buf_16 0.07
alc_sram_branches $top sg13g2_buf_16 sg13g2_buf_4 0.5
alc_isolate_tapped_sinks 200 sg13g2_buf_4
alc_timing_update
if {[alc_trim_register_stages $top 0.05]} {
  alc_tune_sram_branches $top 0.5
}
alc_balance_gates $top sg13g2_buf_16 0.07
alc_check_sram_clocks $top 0.5
alc_check_branches $top 0.07
alc_report_branches "tree plan" $top

# bare ports
alc_buffer_bare_ports sg13g2_buf_2 sg13g2_buf_4
detailed_placement
global_connect
estimate_parasitics -placement

# port budgets count from the register nearest the mean arrival of the tree
# as the plan left it, so the constraints are read only now. Read ahead of
# the plan, they kept a register that the plan then moved 0.05 ns from the
# mean at fast, and hold repair missed the port paths (release 1.1: +0.030 ns
# in the second ECO round, +0.001 ns at sign-off). SDC_FILE is unset by now.
set ::clock_tree_built 1
read_sdc $::env(ALC_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# slew and capacitance with a margin of 20%: the kit's SRAM pins allow
# 0.5952 ns, and routed wires came out longer than the placement estimate
# (route-3: 20 SRAM data inputs over the limit at sign-off).
repair_design -slew_margin 20 -cap_margin 20 -verbose

# setup first, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# timing repair can take a port buffer out again
alc_buffer_bare_ports sg13g2_buf_2 sg13g2_buf_4
detailed_placement
global_connect
check_placement -verbose
alc_check_entry clk_dsp

estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  utl::info FLW 950 [format "after the tree, %s corner: setup %.3f ns (TNS %.3f), hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
