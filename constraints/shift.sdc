# scan shift at 25 MHz on both clocks
set mode shift
set period_dsp 40.0
set period_cfg 40.0

# The tester drives and strobes every port a quarter of its cycle from the edge.
foreach interface {obs ref tap cfg scan_dsp scan_cfg} {
  set budget($interface) 10.0
}

source constraints/common.tcl
