# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair. SDC_FILE is unset by now.
set ::clock_tree_built 1
read_sdc $::env(ALC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

detailed_placement
global_connect
check_placement -verbose
