set mode func
set period_dsp 7.142
set period_cfg 20.0
source constraints/common.tcl
