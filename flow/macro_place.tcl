# place the SRAMs from the table that flow/floorplan.py writes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(ALC_FLOORPLAN_DIR)/macros.csv]
gets $table

while {[gets $table line] >= 0} {
  lassign [split $line ,] name master x y orient halo
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "macro $name is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 902 "$name is a [[$inst getMaster] getName], the floorplan expects $master"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set keep_out [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
}
close $table

# every macro of the netlist must have a place in the table
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 903 "macro [$inst getName] has no place in the floorplan"
  }
}
