set mode func
set period_dsp 7.142
set period_cfg 20.0

# port budgets in ns, the scan ports at a quarter of their chain's clock period
set budget(obs) 3.2
set budget(ref) 2.9
set budget(tap) 2.8
set budget(cfg) 9.0
set budget(scan_dsp) [expr {0.25 * $period_dsp}]
set budget(scan_cfg) [expr {0.25 * $period_cfg}]

source constraints/common.tcl
