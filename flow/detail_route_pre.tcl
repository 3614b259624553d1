# filler cells ahead of detailed routing, so that their rails are routed round
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
