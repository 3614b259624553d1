# Antenna diodes at the SRAMs.
#
# check_antennas sees an SRAM pin only through the gate and metal areas of its
# abstract, not the metal and gates inside the macro, and counts a driver from
# the metal layer that joins it. A net into an SRAM input that reaches its
# driver only on a higher layer can then carry, on the layer below, the
# macro's own wire and the route together, over the limit, with no violation
# reported on the routed database. A diode
# beside every SRAM input, and beside every gate that an SRAM output drives,
# puts a diffusion on each such net close to the pin, which the router joins
# on a low layer. What it joins, and where, is judged on the GDS by
# signoff/checks/antenna_gds.py.
#
# alc_macro_diodes adds a sg13g2_antennanp for each such pin that has no
# diode of its own (one whose property alc_diode_pin names the pin) within
# alc_diode_reach um, places it just outside the SRAM's halo in front of the
# pin, or on the sink, and leaves it PLACED for the legalizer; alc_fix_diodes
# then makes the legalized diodes FIRM, so that later legalizations move other
# cells round them. alc_macro_diodes_check counts the pins without one.

set ::alc_diode_master sg13g2_antennanp
set ::alc_diode_reach 40.0
# SRAM clock pins are left out while their nets are not yet the clock tree's
set ::alc_diode_skip_clocks 0

proc alc_macro_diode_targets {} {
  # {iterm x y} for each SRAM input and each cell input driven by an SRAM,
  # in the block's dbu; x y is where a diode should stand
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set io [$mterm getIoType]
      if {$::alc_diode_skip_clocks && [string match *_CLK [$mterm getName]]} continue
      if {$io eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { utl::error FLW 1001 "no pin shape for [$inst getName]/[$mterm getName]" }
        lappend targets [list $iterm {*}[alc_macro_diode_front $box $halo $x $y]]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
          if {[[[$sink getInst] getMaster] getName] eq $::alc_diode_master} continue
          lassign [$sink getAvgXY] found x y
          if {!$found} { utl::error FLW 1002 "no pin shape for [[$sink getInst] getName]/[[$sink getMTerm] getName]" }
          lappend targets [list $sink $x $y]
        }
      }
    }
  }
  return $targets
}

proc alc_macro_diode_front {box halo x y} {
  # the centre of a diode in front of a pin on the macro's edge, just outside
  # the halo: the nearest edge decides the side
  set master [[ord::get_db] findMaster $::alc_diode_master]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set sides [list \
    [expr {$x - [$box xMin]}] left \
    [expr {[$box xMax] - $x}] right \
    [expr {$y - [$box yMin]}] bottom \
    [expr {[$box yMax] - $y}] top]
  set best [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  switch $best {
    left   { set x [expr {[$box xMin] - [$halo xMin] - $half_width}] }
    right  { set x [expr {[$box xMax] + [$halo xMax] + $half_width}] }
    bottom { set y [expr {[$box yMin] - [$halo yMin] - $half_height}] }
    top    { set y [expr {[$box yMax] + [$halo yMax] + $half_height}] }
  }
  return [list $x $y]
}

proc alc_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc alc_own_diode {iterm} {
  # the nearest diode of the pin's net that was added for this pin (its
  # property alc_diode_pin names the pin), and its Manhattan distance from
  # the pin in dbu, or {NULL -1}
  set pin [alc_pin_name $iterm]
  lassign [$iterm getAvgXY] found px py
  set best NULL
  set distance -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $::alc_diode_master} continue
    set property [odb::dbStringProperty_find $inst alc_diode_pin]
    if {$property eq "NULL" || [$property getValue] ne $pin} continue
    lassign [$other getAvgXY] found dx dy
    if {!$found} continue
    set d [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < 0 || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  return [list $best $distance]
}

proc alc_stranded_diodes {} {
  # diodes added for a pin that is no longer on the diode's net, after a
  # repair buffered the pin's net
  set block [ord::get_db_block]
  set stranded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::alc_diode_master} continue
    set property [odb::dbStringProperty_find $inst alc_diode_pin]
    if {$property eq "NULL"} continue
    set value [$property getValue]
    set cut [string last / $value]
    set owner [string range $value 0 [expr {$cut - 1}]]
    set pin [string range $value [expr {$cut + 1}] end]
    set iterm [$inst findITerm A]
    set owner_inst [$block findInst $owner]
    set owner_iterm [expr {$owner_inst eq "NULL" ? "NULL" : [$owner_inst findITerm $pin]}]
    if {$owner_iterm eq "NULL" || [$owner_iterm getNet] ne [$iterm getNet]} { lappend stranded $inst }
  }
  return $stranded
}

proc alc_macro_diodes {{remove_stranded 0}} {
  set block [ord::get_db_block]
  if {$remove_stranded} {
    set removed 0
    foreach inst [alc_stranded_diodes] {
      odb::dbInst_destroy $inst
      incr removed
    }
    utl::info FLW 1009 "macro diodes: $removed stranded by repair removed"
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::alc_diode_reach * $dbu)}]
  set master [[ord::get_db] findMaster $::alc_diode_master]
  if {$master eq "NULL"} { utl::error FLW 1003 "no master $::alc_diode_master" }
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set kept 0
  set index 0
  foreach target [alc_macro_diode_targets] {
    lassign $target iterm x y
    lassign [alc_own_diode $iterm] diode distance
    if {$diode ne "NULL" && $distance <= $reach} {
      incr kept
      continue
    }
    while {[$block findInst "macro_diode_$index"] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master "macro_diode_$index"]
    odb::dbStringProperty_create $diode alc_diode_pin [alc_pin_name $iterm]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $diode setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 1004 "macro diodes: $added added, $kept pins kept their own within $::alc_diode_reach um"
  return $added
}

proc alc_macro_diodes_check {} {
  # every target has its own diode within the reach; returns the misses
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::alc_diode_reach * $dbu)}]
  set misses 0
  set worst 0
  set count 0
  foreach target [alc_macro_diode_targets] {
    lassign $target iterm x y
    incr count
    lassign [alc_own_diode $iterm] diode distance
    if {$diode eq "NULL" || $distance > $reach} {
      incr misses
      set what [expr {$diode eq "NULL" ? "none" : [format "%.1f um" [expr {double($distance) / $dbu}]]}]
      utl::warn FLW 1005 "no diode of its own within $::alc_diode_reach um of [alc_pin_name $iterm] (nearest: $what)"
      continue
    }
    if {$distance > $worst} { set worst $distance }
  }
  utl::info FLW 1006 [format "macro diodes: %d pins, %d without a diode of their own within %.1f um, farthest %.1f um" \
    $count $misses $::alc_diode_reach [expr {double($worst) / $dbu}]]
  return $misses
}

proc alc_fix_diodes {} {
  # the SRAM diodes stay where legalization put them: later legalizations
  # in the crowded rows beside the SRAMs moved them up to 150 um away
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::alc_diode_master} continue
    if {[odb::dbStringProperty_find $inst alc_diode_pin] eq "NULL"} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  return $fixed
}
