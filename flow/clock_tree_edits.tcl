proc alc_arrival {pin_name} {
  set latest ""
  foreach pin [get_pins $pin_name] {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} { set latest [expr {1e9 * [$path arrival]}] }
    }
  }
  if {$latest eq ""} { utl::error FLW 982 "no clock arrival at $pin_name" }
  return $latest
}

proc alc_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a cell of the built tree: input and output on clock nets, or a dummy load
# of the tree builder with its output left open
proc alc_is_clock_cell {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  if {[[$input getNet] getSigType] ne "CLOCK"} { return 0 }
  return [expr {[$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"}]
}

proc alc_is_clock_buffer {inst} {
  set output [$inst findITerm X]
  return [expr {[alc_is_clock_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL"}]
}

# sinks below a clock buffer, through further clock buffers
proc alc_clock_sinks {inst} {
  set sinks {}
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[alc_is_clock_buffer $load]} {
      lappend sinks {*}[alc_clock_sinks $load]
    } elseif {![alc_is_clock_cell $load]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc alc_remove_clock_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# the plan clocks the SRAMs early, which shortens the SRAM read paths at the
# cost of input setup, where about 5 ns is spare. Clock buffers whose fan-out
# reaches only SRAM clock pins are taken out, nearest to their driver first,
# until each SRAM pin arrives about `early` ns before the register mean.
proc alc_advance_sram_clocks {early} {
  set block [ord::get_db_block]
  sta::find_timing_cmd 1
  set macro_pins {}
  set register_arrivals {}
  foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [$inst findITerm [get_property $pin lib_pin_name]]
    } else {
      lappend register_arrivals [alc_arrival [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  set target [expr {$mean - $early}]
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # how far each SRAM clock pin is behind its target
    set excess [dict create]
    foreach iterm $macro_pins {
      dict set excess [alc_iterm_name $iterm] [expr {[alc_arrival [alc_iterm_name $iterm]] - $target}]
    }
    set changed 0
    foreach iterm $macro_pins {
      set name [alc_iterm_name $iterm]
      # delay buffers above this pin whose sinks are all SRAM clock pins still late
      set candidates {}
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![alc_is_clock_buffer $inst]} break
        set own 1
        foreach sink [alc_clock_sinks $inst] {
          set sink_name [alc_iterm_name $sink]
          if {![dict exists $excess $sink_name] || [dict get $excess $sink_name] < 0.05} { set own 0 }
        }
        if {$own} {
          set delay [expr {[alc_arrival [$inst getName]/X] - [alc_arrival [$inst getName]/A]}]
          lassign [[$inst findITerm A] getAvgXY] found x0 y0
          lassign [$driver getAvgXY] found x1 y1
          lappend candidates [list [expr {abs($x0 - $x1) + abs($y0 - $y1)}] $inst $delay]
        }
        set net [[$inst findITerm A] getNet]
      }
      set left [dict get $excess $name]
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance inst delay
        if {$left < 0.05 || $delay > $left + 0.05} continue
        set sinks [lmap sink [alc_clock_sinks $inst] {alc_iterm_name $sink}]
        alc_remove_clock_buffer $inst
        incr removed
        set changed 1
        foreach sink $sinks { dict set excess $sink [expr {[dict get $excess $sink] - $delay}] }
        set left [dict get $excess $name]
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
    sta::find_timing_cmd 1
  }
  utl::info FLW 983 [format "%d clock buffers taken off the SRAM clock branches; register mean %.3f ns, SRAM target %.3f ns" \
    $removed $mean $target]
  set late 0
  foreach iterm $macro_pins {
    set name [alc_iterm_name $iterm]
    set arrival [alc_arrival $name]
    utl::info FLW 984 [format "%s arrives at %.3f ns" $name $arrival]
    if {$arrival > $target + 0.1} { incr late }
  }

  # the plan clocks every SRAM early, so a pin left late stops the stage
  if {$late} {
    utl::error FLW 986 "$late SRAM clock pins arrive more than 0.1 ns after their target of [format %.3f $target] ns"
  }
}

# the tree builder hangs a few registers straight on an upper-level net that
# spans hundreds of microns, which broke the clock slew limit at typical.
# Each gets a buffer of the net's own kind beside it.

# registers on a clock net that also drives clock buffers or gates and spans
# more than span (half perimeter, database units), as {net {iterm ...}}
proc alc_tapped_sinks {span} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![alc_is_clock_buffer [$driver getInst]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[alc_is_clock_buffer $load] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr buffers
      } elseif {![alc_is_clock_cell $load] && ![[$load getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0 || ![llength $registers]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found_xy x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height >= $span} { lappend found [list $net $registers] }
  }
  return $found
}

proc alc_isolate_tapped_sinks {span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach entry [alc_tapped_sinks $span] {
    lassign $entry net registers
    set master [[[$net getFirstOutput] getInst] getMaster]
    foreach iterm $registers {
      set name "clkbuf_tap_[llength [$block getInsts]]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 985 "$added registers on upper clock nets given a buffer of their own"
  set left [llength [alc_tapped_sinks $span]]
  if {$left} { utl::error FLW 987 "$left upper clock nets still drive registers directly" }
}
