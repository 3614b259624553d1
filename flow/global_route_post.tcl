# antenna margin: the stage's own repair leaves every net at most at the
# limit on the global routes, and detailed routing then broke 35 of them
# (route-3). Diodes cannot be added after detailed routing, since the filler
# cells are placed ahead of it, so the global routes are repaired again here
# with a margin of 30% on the ratio.
#
# Ahead of that repair, a diode beside every SRAM input and every gate that
# an SRAM output drives (flow/macro_diodes.tcl), since check_antennas and
# repair_antennas see no metal or gate inside the SRAMs. Placement put them
# in; here the clock pins get theirs, a net that repair buffered since gets
# a new one, and diodes left on the other side of such a buffer go.
source $::env(ALC_FLOW_DIR)/macro_diodes.tcl
global_route -start_incremental
alc_macro_diodes 1
global_connect
detailed_placement
alc_fix_diodes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
if {[alc_macro_diodes_check] > 0} {
  utl::error FLW 1007 "SRAM pins without a diode within $::alc_diode_reach um after legalization"
}
repair_antennas -iterations 5 -ratio_margin 30
check_placement
foreach inst $::alc_slice_locked { $inst setPlacementStatus PLACED }

# the kit's SRAM abstracts come back before the global-routing stage writes
# its database (the stage routed on the variants of flow/sram_grt_lef.py),
# and the variants' library is removed, so that no later stage, the layout
# or sign-off can meet it.
set db [ord::get_db]
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_grt $name]} continue
  set kit [$db findMaster [string range $name 0 end-4]]
  if {$kit eq "NULL" || ![$inst swapMaster $kit]} {
    utl::error FLW 963 "cannot restore the abstract of [$inst getName]"
  }
  incr restored
}
foreach lib [$db getLibs] {
  set variants 0
  foreach master [$lib getMasters] {
    if {[string match *_grt [$master getName]]} { incr variants }
  }
  if {$variants > 0} {
    if {$variants != [llength [$lib getMasters]]} {
      utl::error FLW 964 "library [$lib getName] mixes variants and other cells"
    }
    odb::dbLib_destroy $lib
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *_grt [$master getName]]} {
      utl::error FLW 965 "global-routing abstract [$master getName] still in the database"
    }
  }
}
utl::info FLW 967 "$restored SRAMs back on the kit's abstracts"
