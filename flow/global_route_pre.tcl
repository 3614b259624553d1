# Metal2 keeps some room for pin access in the detailed router. Metal5 is the
# only layer that crosses the SRAMs, and the stream inputs that cross the
# outer banks need Metal3 and Metal4 in the strip along the west edge, so
# these are derated little or not at all.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal Metal2-Metal5

# global routing sees the SRAMs through variants of their abstracts without
# the Metal4 band between the supply bars (flow/sram_grt_lef.py says why);
# flow/global_route_post.tcl puts the kit's abstracts back before the stage
# writes its database. Timing needs a Liberty cell for each variant: the
# kit's views are read again at run time under the variants' names.
set ::alc_grt_lef $::env(RESULTS_DIR)/sram_grt.lef
exec python3 $::env(ALC_FLOW_DIR)/sram_grt_lef.py --out $::alc_grt_lef \
  {*}[lsearch -all -inline -glob $::env(ADDITIONAL_LEFS) *RM_IHPSG13_*]
read_lef -library $::alc_grt_lef
foreach corner $::env(CORNERS) {
  set upper [string toupper $corner]
  foreach lib [lsearch -all -inline -glob $::env(${upper}_LIB_FILES) *RM_IHPSG13_*] {
    set in [open $lib]
    set text [read $in]
    close $in
    set cell [file rootname [file tail $lib]]
    regexp {^(RM_IHPSG13_[^_]+_[^_]+_c[0-9]_bm_bist)} $cell -> cell
    set n [regsub -all "(library|cell)\\((\"?)($cell\[A-Za-z0-9_]*)(\"?)\\)" $text {\1(\2\3_grt\4)} text]
    if {$n != 2} {
      utl::error FLW 966 "expected a library and a cell in $lib, renamed $n"
    }
    set copy $::env(RESULTS_DIR)/[file rootname [file tail $lib]]_grt.lib
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_liberty -corner $corner $copy
  }
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set variant [[ord::get_db] findMaster "[$master getName]_grt"]
  if {$variant eq "NULL" || ![$inst swapMaster $variant]} {
    utl::error FLW 961 "no global-routing variant for [$inst getName]"
  }
  incr swapped
}
utl::info FLW 962 "$swapped SRAMs on global-routing abstracts"

# the slice regions end here. They are one row tall, and the legalization
# after antenna repair could not place a read register inside its own region
# once diodes stood beside it (DPL-0017 on u_lane0.rd_b0_q[9], route-3). The
# registers keep their places; the slice check after routing tells whether a
# later legalization moved one out of its slice.
# Antenna repair in flow/global_route_post.tcl legalizes its diodes; the
# slice registers are locked through it, so that the other cells make room
# (route-3 without the lock: 23 registers moved out of their slices).
set block [ord::get_db_block]
set dissolved 0
set ::alc_slice_locked {}
foreach group [$block getGroups] {
  if {![string match slice_* [$group getName]]} continue
  foreach inst [$group getInsts] {
    $group removeInst $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::alc_slice_locked $inst
    }
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  if {![string match slice_* [$region getName]]} continue
  odb::dbRegion_destroy $region
  incr dissolved
}
utl::info FLW 968 "$dissolved slice regions dissolved ahead of global routing, [llength $::alc_slice_locked] registers locked"
