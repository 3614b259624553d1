# supplies, the SRAM array supply joins VDD here and nowhere inside the macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, the TopMetal1 straps are the block's supply pins
# The Metal5 straps lie midway between two rails, so that the rails' via
# stacks up to TopMetal1 never meet a Metal5 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 98.28 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(ALC_STRAP_WIDTH) \
  -pitch $::env(ALC_STRAP_PITCH) -offset $::env(ALC_STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# The upright macros bring VDD! and VDDARRAY! out as horizontal Metal4 bars in
# two bands, and VSS! across the whole depth. The floorplan puts every macro
# where the TopMetal1 power straps cross both bands, and each crossing gets a
# via stack down to the bar.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams "^[string map {. \\.} [$inst getName]]\$"
  }
}
define_pdn_grid -name sram -macro -instances $srams -grid_over_boundary -voltage_domains CORE -halo {0 0}
# one row of two cuts a stack, because larger stacks under the 6 um straps
# left global routing almost no Metal5 across a macro there.
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 2
