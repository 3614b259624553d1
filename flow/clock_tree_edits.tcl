# Edits of the built clock tree, run by flow/cts_post.tcl once the SDC is read
# with the tree built and parasitics are estimated.
#
# alc_advance_sram_clocks: the tree builder balances the SRAM clock pins
# against the registers with chains of delay buffers (delaybuf_*), which
# left the SRAM clock pins 0.03 to 0.58 ns after their read registers in
# route-3. The plan clocks the SRAMs early instead (Plan, section Power and
# clock tree): it shortens the SRAM read path and the hold at the SRAM
# inputs, at the cost of input setup, which has about 5 ns to spare. Delay
# buffers whose fan-out reaches only SRAM clock pins are taken out, nearest
# to their driver first, until each SRAM clock pin arrives about `early` ns
# before the mean of the clock's registers.
#
# alc_isolate_tapped_sinks: the tree builder hangs a few registers straight
# on a net of an upper level, which spans hundreds of microns (route-3:
# u_bin_update.err_q[10] on clknet_4_8_0_bin_clk, 245 ps of clock slew at
# the typical corner against 150 ps). On a net that also drives clock
# buffers or gates and spans more than span_um (half perimeter), each such
# register gets a buffer of the net's own kind beside it, as a leaf of the
# same level would.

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

proc alc_is_clock_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]
}

# sinks below a clock buffer, through further clock buffers
proc alc_clock_sinks {inst} {
  set sinks {}
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[alc_is_clock_buffer $load] && [$load findITerm X] ne "NULL"} {
      lappend sinks {*}[alc_clock_sinks $load]
    } else {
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
        if {[string match delaybuf_* [$inst getName]]} {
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
  utl::info FLW 983 [format "%d delay buffers taken off the SRAM clock branches; register mean %.3f ns, SRAM target %.3f ns" \
    $removed $mean $target]
  foreach iterm $macro_pins {
    set name [alc_iterm_name $iterm]
    utl::info FLW 984 [format "%s arrives at %.3f ns" $name [alc_arrival $name]]
  }
}

proc alc_isolate_tapped_sinks {span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![alc_is_clock_buffer [$driver getInst]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[alc_is_clock_buffer $load] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr buffers
      } elseif {![[$load getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0 || ![llength $registers]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height < $span} continue
    set master [[$driver getInst] getMaster]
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
}
