# the detailed placement step reads the platform's RC again
source $::env(LAYER_PARASITICS_FILE)

# cells that repair added since the floorplan get their supplies
global_connect

# antenna diodes at the SRAMs (flow/macro_diodes.tcl), placed here while
# there is room beside the pins; the clock pins get theirs once the clock
# tree has built their nets, at global routing
source $::env(ALC_FLOW_DIR)/macro_diodes.tcl
set ::alc_diode_skip_clocks 1
alc_macro_diodes
global_connect
detailed_placement
check_placement
alc_fix_diodes
if {[alc_macro_diodes_check] > 0} {
  utl::error FLW 1010 "SRAM pins without a diode within $::alc_diode_reach um after placement"
}
set ::alc_diode_skip_clocks 0
