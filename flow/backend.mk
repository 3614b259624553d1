# clock tree
# one tree for registers, gates and SRAM pins, without the builder's latency
# balancing (delay buffers ahead of the gates) and without dummy loads.
# flow/cts_post.tcl then places the gates and the SRAM branches in it. Leaves
# of 8 registers at most, for the kit's fanout limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-sink_clustering_max_diameter 150 -distance_between_buffers 400 -sink_clustering_buffer sg13g2_buf_8 \
	-dont_use_dummy_load -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(repo)/flow/cts_post.tcl

# routing
# Global routing runs on variants of the SRAM abstracts (flow/sram_grt_lef.py,
# swapped in by flow/global_route_pre.tcl and back by flow/global_route_post.tcl).
# Congestion is not allowed: any overflow stops the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Timing is repaired again at global route, whose estimate under the fitted
# RC is the one view before routing that is not kinder than sign-off's
# (clean-3: -0.663 ns there against -0.592 ns at sign-off, and -0.104 ns at
# the tree stage).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(repo)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(repo)/flow/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(repo)/flow/detail_route_pre.tcl

# antenna repair after detailed routing cannot place its diodes among the
# filler cells, which go in ahead of detailed routing (flow/detail_route_pre.tcl);
# flow/global_route_post.tcl repairs with a margin instead, and whatever the
# router still breaks is left to check_antennas, sign-off and an ECO.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# filler cells only, no decap
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
