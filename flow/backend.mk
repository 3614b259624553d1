# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(repo)/flow/cts_post.tcl

# routing
# The global router takes each supply stack's outline as blocked on every
# layer of the stack, so under the one VSS strap over each west bank it counts
# almost no Metal5, although the stacks' Metal5 landings are 1.5 x 0.6 um.
# The last 194 overflows of global routing lie mostly there. Allowing them
# lets the first route finish, but the incremental route after repair still
# stops on them (GRT-0232).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(repo)/flow/global_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(repo)/flow/detail_route_pre.tcl

# filler cells only, no decap
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
