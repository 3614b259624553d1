# database and report
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
} else {
  set database $::env(RESULTS_DIR)/6_final.odb
}
if {[info exists ::env(CSV)]} {
  set csv_path $::env(CSV)
} else {
  set csv_path $::env(REPORTS_DIR)/cell_classes.csv
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# function of each master of the kit
set master_functions {
  {^sg13g2_s?df[a-z]*_[0-9]+$} flop
  {^sg13g2_dl[hl]r?q?_[0-9]+$} latch
  {^sg13g2_s?lgcp_[0-9]+$} gate
  {^sg13g2_tie(hi|lo)$} tie
  {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} buffer
  {^sg13g2_inv_[0-9]+$} inverter
  {^sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2|mux[24])_[0-9]+$} logic
  {^sg13g2_antennanp$} antenna
  {^sg13g2_(fill|decap)_[0-9]+$} filler
}

# names that the flow and OpenROAD give the cells they insert
set inserted_names {
  {^(input|output)[0-9]+$} port
  {^port_buffer_} port
  {^scan_(in|out)_buffer_[0-9]+$} port
  {^clkbuf_} clock_buffer
  {^delaybuf_} clock_delay
  {^clkload[0-9]+$} clock_load
  {^hold[0-9]+$} hold
  {^fanout[0-9]+$} fanout
  {^fanout_} fanout
  {^place[0-9]+$} placement_repair
  {^(wire|load_slew|max_cap|max_length|rebuffer|split|clone)[0-9]+$} timing
  {^slew_buffer_} timing
  {^spare_} spare
}
set repair_kinds {hold fanout placement_repair timing}

set classes {
  flop         "flip-flops"
  logic        "logic"
  gate         "clock gates"
  lockup       "lockup latches"
  tie_reset    "tie cells, register resets"
  tie_sram     "tie cells, SRAM pins"
  tie_logic    "tie cells, other inputs"
  spare        "spare cells"
  tie_spare    "tie cells, spare inputs"
  port         "port buffers"
  fanout       "fanout repair"
  timing       "slew and timing repair"
  hold         "hold buffers"
  clock_buffer "clock buffers"
  clock_delay  "clock delay buffers"
  clock_load   "clock-load cells"
  antenna      "antenna diodes"
  unclassified "unclassified"
}
set apart {
  filler "filler cells"
  tap    "tap cells"
  sram   "SRAM macros"
}

proc master_function {master} {
  global master_functions
  if {[$master isBlock]} { return macro }
  if {[$master getType] eq "CORE_WELLTAP"} { return tap }
  foreach {pattern function} $master_functions {
    if {[regexp $pattern [$master getName]]} { return $function }
  }
  return unknown
}

proc name_kind {inst} {
  global inserted_names
  foreach {pattern kind} $inserted_names {
    if {[regexp $pattern [$inst getName]]} { return $kind }
  }
  return synthesis
}

proc is_repair_buffer {inst} {
  global repair_kinds
  return [expr {[master_function [$inst getMaster]] eq "buffer" && [name_kind $inst] in $repair_kinds}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# A repair buffer counts against the fanout limit when the net that it was
# inserted into, with all repair buffers taken out again, had more than 8
# sinks. The placer's repair names all its buffers place*, whatever the cause.
proc original_net {inst} {
  set net [pin_net $inst A]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repair_buffer [$driver getInst]]} break
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

proc net_sinks {net} {
  global sinks_of
  set name [$net getName]
  if {[info exists sinks_of($name)]} { return $sinks_of($name) }
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set output [pin_net $load X]
    if {[is_repair_buffer $load] && $output ne "NULL"} {
      incr count [net_sinks $output]
    } else {
      incr count
    }
  }
  set sinks_of($name) $count
  return $count
}

# A port buffer may have hold or repair buffers between it and its pin.
proc reaches_port {inst} {
  set net [pin_net $inst A]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repair_buffer [$driver getInst]]} break
    set net [pin_net [$driver getInst] A]
  }
  set net [pin_net $inst X]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1 || ![is_repair_buffer [[lindex $loads 0] getInst]]} break
    set net [pin_net [[lindex $loads 0] getInst] X]
  }
  return 0
}

proc tie_class {inst} {
  set output [$inst findITerm L_HI]
  if {$output eq "NULL"} { set output [$inst findITerm L_LO] }
  if {[string match tie_spare_* [$inst getName]]} { return tie_spare }
  if {[$output getNet] eq "NULL"} { return [list unclassified "tie cell drives nothing"] }
  set kinds {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    set function [master_function [$load getMaster]]
    # a diode beside a tied pin reads nothing
    if {$function eq "antenna"} continue
    if {[string match spare_* [$load getName]]} {
      lappend kinds tie_spare
    } elseif {$function eq "macro"} {
      lappend kinds tie_sram
    } elseif {$function eq "flop" && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend kinds tie_reset
    } else {
      lappend kinds tie_logic
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} { return $kinds }
  if {![llength $kinds]} { return [list unclassified "tie cell has no load"] }
  return tie_logic
}

proc clock_class {inst kind} {
  set input [pin_net $inst A]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
    return [list unclassified "clock-tree name, input not on a clock net"]
  }
  if {$kind eq "clock_load" && [pin_net $inst X] ne "NULL" && [pin_net $inst Y] ne "NULL"} {
    return [list unclassified "clock-load cell drives a net"]
  }
  return $kind
}

proc buffer_class {inst} {
  set kind [name_kind $inst]
  switch $kind {
    port {
      if {[reaches_port $inst]} { return port }
      return [list unclassified "port-buffer name, no port on either side"]
    }
    clock_buffer - clock_delay - clock_load { return [clock_class $inst $kind] }
    hold - fanout - timing { return $kind }
    placement_repair {
      set net [original_net $inst]
      if {$net eq "NULL"} { return [list unclassified "repair buffer without an input net"] }
      if {[net_sinks $net] > 8} { return fanout }
      return timing
    }
  }
  return [list unclassified "buffer without a name of the flow"]
}

proc classify {inst} {
  set function [master_function [$inst getMaster]]
  set kind [name_kind $inst]
  if {$kind eq "spare" && $function in {flop logic inverter buffer}} { return spare }
  switch $function {
    macro { return sram }
    filler { return filler }
    tap { return tap }
    antenna { return antenna }
    tie { return [tie_class $inst] }
    gate { return gate }
    flop {
      if {$kind eq "synthesis"} { return flop }
      return [list unclassified "flip-flop with the name of an inserted cell"]
    }
    latch {
      set output [pin_net $inst Q]
      if {$output eq "NULL"} { return [list unclassified "latch drives nothing"] }
      foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return lockup }
      }
      return [list unclassified "latch that feeds no scan input"]
    }
    logic {
      if {$kind eq "synthesis"} { return logic }
      if {$kind eq "timing"} { return timing }
      return [list unclassified "logic cell with the name of an inserted buffer"]
    }
    inverter {
      if {$kind eq "synthesis"} { return logic }
      if {$kind in {clock_buffer clock_load}} { return [clock_class $inst $kind] }
      if {$kind eq "timing"} { return timing }
      return [list unclassified "inverter with the name of an inserted buffer"]
    }
    buffer { return [buffer_class $inst] }
  }
  return [list unclassified "master not known"]
}

# classification
foreach {class title} [concat $classes $apart] {
  set count($class) 0
  set area($class) 0.0
}
set unclassified {}
set placed_cells 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set standard [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  if {$standard} { incr placed_cells }
  set result [classify $inst]
  set class [lindex $result 0]
  if {$class eq "unclassified"} {
    lappend unclassified [list [$inst getName] [$master getName] [lindex $result 1]]
  }
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# table and CSV
set total_count 0
set total_area 0.0
foreach {class title} $classes {
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
set csv [open $csv_path w]
puts $csv "class,cells,area_um2,share"
puts [format "%-30s %8s %12s %7s" "Class ([file tail $database])" Cells "Area (um2)" Share]
foreach {class title} $classes {
  set share [expr {$total_count ? 100.0 * $count($class) / $total_count : 0.0}]
  puts [format "%-30s %8d %12.1f %6.1f%%" $title $count($class) $area($class) $share]
  puts $csv [format "\"%s\",%d,%.1f,%.2f" $title $count($class) $area($class) $share]
}
puts [format "%-30s %8d %12.1f" "placed standard cells" $total_count $total_area]
puts $csv [format "\"placed standard cells\",%d,%.1f,100.00" $total_count $total_area]
foreach {class title} $apart {
  puts [format "%-30s %8d %12.1f" "$title, apart" $count($class) $area($class)]
  puts $csv [format "\"%s, apart\",%d,%.1f," $title $count($class) $area($class)]
}
close $csv

foreach cell $unclassified {
  lassign $cell name master reason
  puts "unclassified: $name ($master), $reason"
}
if {[llength $unplaced]} {
  utl::error FLW 992 "[llength $unplaced] cells are not placed, first [lindex $unplaced 0]"
}
if {$total_count != $placed_cells} {
  utl::error FLW 991 "classes hold $total_count cells, the database $placed_cells placed standard cells"
}
if {[llength $unclassified]} {
  utl::error FLW 990 "[llength $unclassified] cells fit no class"
}
utl::info FLW 993 "$total_count placed standard cells classified, table in $csv_path"
