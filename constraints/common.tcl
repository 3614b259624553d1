# clocks
create_clock -name clk_dsp -period $period_dsp [get_ports clk_dsp]
create_clock -name clk_cfg -period $period_cfg [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en and scan_mode at 0 in func and at 1 in shift. The
  # flow's own run leaves them free, so that shift paths are repaired as well.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en scan_mode}]
}

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set cfg [at_mean_arrival clk_cfg]

# observation stream
set obs_ports [get_ports {obs_valid obs_marker obs_data[*]}]
set_input_delay {*}$dsp -max $budget(obs) $obs_ports
set_input_delay {*}$dsp -min 0.0 $obs_ports

# reference stream
set ref_ports [get_ports {ref_valid ref_marker ref_data[*]}]
set_input_delay {*}$dsp -max $budget(ref) $ref_ports
set_input_delay {*}$dsp -min 0.0 $ref_ports

# tap stream
set_input_delay {*}$dsp -max $budget(tap) [get_ports tap_ready]
set_input_delay {*}$dsp -min 0.0 [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_last tap_data[*]}]
set_output_delay {*}$dsp -max $budget(tap) $tap_outputs
set_output_delay {*}$dsp -min 0.0 $tap_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg -max $budget(cfg) $cfg_inputs
set_input_delay {*}$cfg -min 0.0 $cfg_inputs
set_output_delay {*}$cfg -max $budget(cfg) $cfg_outputs
set_output_delay {*}$cfg -min 0.0 $cfg_outputs

# scan chains, chain 7 holds the clk_cfg registers
set dsp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp -max $budget(scan_dsp) $dsp_chains
set_input_delay {*}$dsp -min 0.0 $dsp_chains
set_output_delay {*}$dsp -max $budget(scan_dsp) $dsp_chain_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_chain_outputs
set_input_delay {*}$cfg -max $budget(scan_cfg) [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max $budget(scan_cfg) [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[7]}]

# scan enable and test mode, only while free in the flow
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$dsp -max $budget(scan_dsp) [get_ports scan_en]
  set_input_delay {*}$dsp -min 0.0 [get_ports scan_en]
  # The tester settles scan_en between shift and capture, well clear of an edge.
  set_false_path -hold -from [get_ports scan_en]
  set_input_delay {*}$dsp 0.0 [get_ports scan_mode]
  # scan_mode is static through a test and only selects the reset bypass.
  set_max_delay 7.142 -ignore_clock_latency -from [get_ports scan_mode]
  set_false_path -hold -from [get_ports scan_mode] ;# static, as above
}

# resets
set reset_ports [get_ports {rst_dsp_n rst_cfg_n}]
set_input_delay {*}$dsp 0.0 [get_ports rst_dsp_n]
set_input_delay {*}$cfg 0.0 [get_ports rst_cfg_n]
# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so only a bound on the delay into their first stages counts.
set_max_delay 7.142 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports ;# release is synchronized, as above

# clock domain crossings
# The register port hands requests, data and acknowledges across by a four-phase
# handshake through two-stage synchronizers, and holds the data until the
# other side has sampled it. The delay is bounded to one clk_dsp period.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_cfg] ;# handshake, as above
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_cfg] ;# asynchronous, as above
