# reports only, it judges nothing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ALC_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(ALC_SDC_FILE)
if {[info exists ::env(ALC_REPORT_SPEF)] && $::env(ALC_REPORT_SPEF) ne ""} {
  read_spef $::env(ALC_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

proc arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set latest [expr {1e9 * [$path arrival]}]
    }
  }
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# registers at the far end of timed paths, by instance name
proc path_registers {side args} {
  set found [dict create]
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [[get_property $path_end $side] instance]] 1
  }
  return $found
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# data ports, scan and resets aside
proc data_ports {ports} {
  return [lmap port $ports {
    if {[string match {scan_*} [get_full_name $port]] || [string match {rst_*} [get_full_name $port]]} continue
    set port
  }]
}

set report [open $::env(OUT) w]
puts $report "corner $::env(CORNERS)"
puts $report [format "%-10s %-28s %6s %8s %8s %8s %8s" clock group pins min_ns mean_ns max_ns spread_ns]

foreach clock {clk_dsp clk_cfg} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_macro $pin]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  set arrivals [dict create]
  foreach pin [concat $flops $macros] {
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
  set flop_values [lmap pin $flops {dict get $arrivals [get_full_name $pin]}]
  lassign [spread $flop_values] low mean high width
  puts $report [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f" $clock registers [llength $flops] $low $mean $high $width]
  set register_mean $mean

  # port registers, as distance from the mean of all registers
  foreach direction {inputs outputs} {
    set pins {}
    if {$direction eq "inputs"} {
      set members [path_registers endpoint -from [data_ports [all_inputs -no_clocks]] -to [get_clocks $clock]]
    } else {
      set members [path_registers startpoint -from [get_clocks $clock] -to [data_ports [all_outputs]]]
    }
    foreach pin $flops {
      if {[dict exists $members [get_full_name [$pin instance]]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} continue
    set values [lmap pin $pins {expr {[dict get $arrivals [get_full_name $pin]] - $register_mean}}]
    lassign [spread $values] low mean high width
    puts $report [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f" $clock "port $direction from mean" [llength $pins] $low $mean $high $width]
  }

  # each SRAM clock pin and the registers that take its read data
  foreach pin $macros {
    set readers {}
    set members [path_registers endpoint -from $pin]
    foreach reader $flops {
      if {[dict exists $members [get_full_name [$reader instance]]]} {
        lappend readers [dict get $arrivals [get_full_name $reader]]
      }
    }
    set own [dict get $arrivals [get_full_name $pin]]
    if {[llength $readers]} {
      lassign [spread $readers] low mean high width
      puts $report [format "%-10s %-28s %6d %8.3f %8.3f %8.3f %8.3f  pin %.3f, readers %+.3f to %+.3f" $clock \
        [get_full_name $pin] [llength $readers] $low $mean $high $width $own [expr {$low - $own}] [expr {$high - $own}]]
    } else {
      puts $report [format "%-10s %-28s %6d %8.3f" $clock [get_full_name $pin] 0 $own]
    }
  }
}
close $report
puts "CLOCK REPORT DONE"
