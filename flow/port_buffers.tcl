# A port is bare when its net reaches any cell other than a buffer, a delay
# cell or an antenna diode. Clock ports, supply nets and unread inputs are
# left alone.

proc alc_is_port_buffer {master} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate[0-9a-z_]+|antennanp)$} [$master getName]]
}

proc alc_bare_ports {} {
  set block [ord::get_db_block]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clocks} continue
    set others 0
    set readers 0
    foreach iterm [$net getITerms] {
      incr readers
      if {![alc_is_port_buffer [[$iterm getInst] getMaster]]} { incr others }
    }
    if {$readers == 0} continue
    if {$others > 0} { lappend bare $bterm }
  }
  return $bare
}

# buffers the bare ports with the given cells and returns the new instances,
# placed at their pins and not yet legalized.
proc alc_buffer_bare_ports {input_cell output_cell} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [alc_bare_ports] {
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [[ord::get_db] findMaster [expr {$input ? $input_cell : $output_cell}]]
    if {$master eq "NULL"} { utl::error FLW 980 "no cell for port buffers" }
    set name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $bterm disconnect
    $bterm connect $branch
    if {$input} {
      [$buffer findITerm A] connect $branch
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  utl::info FLW 981 "[llength $added] bare ports buffered"
  return $added
}
