# scan shift at 25 MHz on both clocks
set mode shift
set period_dsp 40.0
set period_cfg 40.0
source constraints/common.tcl
