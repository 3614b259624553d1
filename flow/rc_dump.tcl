source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(RC_DUMP_ODB)]
load_design $stage.odb $stage.sdc
if { [info exists ::env(RC_DUMP_RC)] } {
  log_cmd source $::env(RC_DUMP_RC)
}
set out $::env(RC_DUMP_DIR)
file mkdir $out

# the routed block: placement estimate, wires and cuts
if { [string match 6_* $stage] } {
  estimate_parasitics -placement -spef_file $out/placement.spef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set routing_layers {}
  set cut_of_bottom [dict create]
  set cut_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend routing_layers [$layer getName]
      set below [$layer getLowerLayer]
      if { $below != "NULL" && [$below getType] == "CUT" } {
        set lower_metal [$below getLowerLayer]
        if { $lower_metal != "NULL" } {
          dict set cut_of_bottom [$lower_metal getName] [$below getName]
          lappend cut_layers [$below getName]
        }
      }
    }
  }

  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  # count cuts, not via instances: a two-cut via has half the resistance of
  # one cut, and the extractor sees every cut.
  set cuts_of [dict create]
  set file [open $out/routed.csv w]
  puts $file "net,type,[join $routing_layers ,],[join $cut_layers ,]"
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set length [dict create]
    set cuts [dict create]
    set previous {}
    # decoder codes: 0 to 3 start a path, 4 and 5 points, 6 and 7 vias, 12 the end
    $decoder begin $wire
    while { 1 } {
      set op [$decoder next]
      if { $op == 12 } {
        break
      }
      switch $op {
        0 - 1 - 2 - 3 {
          set previous {}
        }
        4 - 5 {
          set point [lrange [$decoder getPoint] 0 1]
          if { $previous != {} } {
            set distance [expr { abs([lindex $point 0] - [lindex $previous 0])
                                 + abs([lindex $point 1] - [lindex $previous 1]) }]
            dict incr length [[$decoder getLayer] getName] $distance
          }
          set previous $point
        }
        6 - 7 {
          set via [expr { $op == 6 ? [$decoder getVia] : [$decoder getTechVia] }]
          set via_name [$via getName]
          if { ![dict exists $cuts_of $via_name] } {
            set count 0
            foreach box [$via getBoxes] {
              if { [[$box getTechLayer] getType] == "CUT" } {
                incr count
              }
            }
            dict set cuts_of $via_name [list [dict get $cut_of_bottom [[$via getBottomLayer] getName]] $count]
          }
          lassign [dict get $cuts_of $via_name] cut_layer count
          dict incr cuts $cut_layer $count
        }
      }
    }
    set name [$net getName]
    set type [expr { [dict exists $clock_nets $name] ? "clock" : "signal" }]
    set row [list $name $type]
    foreach layer $routing_layers {
      lappend row [expr { [dict exists $length $layer] ? double([dict get $length $layer]) / $dbu : 0 }]
    }
    foreach layer $cut_layers {
      lappend row [expr { [dict exists $cuts $layer] ? [dict get $cuts $layer] : 0 }]
    }
    puts $file [join $row ,]
  }
  close $file
}

# global-route estimate
if { [string match 5_1_* $stage] } {
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
}
