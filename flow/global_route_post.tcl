# antenna margin: the stage's own repair leaves every net at most at the
# limit on the global routes, and detailed routing then broke 35 of them
# (route-3). Diodes cannot be added after detailed routing, since the filler
# cells are placed ahead of it, so the global routes are repaired again here
# with a margin of 30% on the ratio.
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
