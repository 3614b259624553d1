read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# the timing netlist keeps the antenna diodes, since the sign-off SPEF has
# their pins on the port nets (6_final.v leaves them out). Only cells
# without a signal pin, fill and decap, are left out.
set unwired {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal }
    }
    if {!$signal} { lappend unwired [$master getName] }
  }
}
write_verilog -remove_cells $unwired $::env(HANDOFF_OUT)/alc.v
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/alc_pwr.v
puts "NETLIST DONE"
