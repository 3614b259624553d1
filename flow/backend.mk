# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(repo)/flow/cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(repo)/flow/global_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(repo)/flow/detail_route_pre.tcl

# filler cells only, no decap
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
