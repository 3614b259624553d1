source $::env(ALC_FLOW_DIR)/slices.tcl

# buffer the ports here instead of in the stage, so that the nets behind the
# port buffers exist before global placement starts. The stage removes every
# buffer ahead of timing-driven placement (remove_buffers), and these went
# with them in route-3, which left 115 ports without a buffer at sign-off;
# they are held by dont_touch until global placement ends.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
buffer_ports
set ::port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend ::port_buffers [$inst getName] }
}
set_dont_touch [get_cells $::port_buffers]
utl::info FLW 931 "[llength $::port_buffers] port buffers held through global placement"

# the timing-driven passes of global placement rebuffer on their own and stop
# on nets of thousands of loads (RSZ-2008 on scan_en behind its port buffer).
# Such nets are held until global placement ends, repair_design buffers them.
set ::held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1000} {
    lappend ::held_nets [$net getName]
  }
}
set_dont_touch [get_nets $::held_nets]
utl::info FLW 930 "[llength $::held_nets] nets held through global placement: $::held_nets"
