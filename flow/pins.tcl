proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$width / 2}]

# tap pins face the tap output in the north-east region
set regions [open $::env(ALC_FLOORPLAN_DIR)/regions.csv]
while {[gets $regions line] >= 0} {
  lassign [split $line ,] region x_low y_low x_high y_high
  if {$region eq "north_east"} {
    set tap_low $y_low
    set tap_high $y_high
  }
  if {$region eq "north"} {
    set band_high $x_high
  }
}
close $regions

# sample streams on the west edge, observation south and reference north
set_io_pin_constraint -pin_names [port_names {obs_*}] -region [span left 0 [expr {$height / 2}]]
set_io_pin_constraint -pin_names [port_names {ref_*}] -region [span left [expr {$height / 2}] $height]

# tap stream on the east edge
set_io_pin_constraint -pin_names [port_names {tap_*}] -region [span right $tap_low $tap_high]

# register port over the register band, clocks, resets and scan in the centre of the north edge
set_io_pin_constraint -pin_names [port_names {clk_* rst_*}] -region [span top [expr {$middle - 20}] [expr {$middle + 20}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [span top [expr {$middle + 20}] [expr {$middle + 80}]]
set_io_pin_constraint -pin_names [port_names {cfg_*}] -region [span top 40 [expr {min($band_high, $middle - 20)}]]
