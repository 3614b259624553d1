# every failure prints a line that starts with FAIL

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(ALC_CHECK_DB)] ? $::env(ALC_CHECK_DB) : "3_place.odb"}]
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(ALC_SDC_FILE)
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc fail {message} {
  puts "FAIL $message"
}

# constraints
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
if {[file size $out/check_setup.rpt] > 0} {
  fail "check_setup, see $out/check_setup.rpt"
}

# macros
set macros {}
set report [open $out/macros.csv w]
puts $report "instance,master,x_low,y_low,x_high,y_high,orient,status,halo_left,halo_bottom,halo_right,halo_top"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no keep-out halo"
    set halo_values {0 0 0 0}
  } else {
    set halo_values [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  puts $report [join [list $name [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getPlacementStatus] {*}$halo_values] ,]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[string match *90 [$inst getOrient]] && ![[$inst getMaster] getSymmetryR90]} {
    fail "macro $name is turned, its master allows no R90"
  }
}
close $report

# SRAM clocks on the ungated tree, through buffers and inverters only
set clock_net [[$block findBTerm clk_dsp] getNet]
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match {sg13g2_buf_*} [$master getName]] && ![string match {sg13g2_inv_*} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {[AB]_CLK} $pin] && [$iterm getNet] ne "NULL" && ![ungated [$iterm getNet]]} {
      fail "SRAM clock [$macro getName]/$pin does not come from clk_dsp through buffers alone"
    }
  }
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# standard cells, none under a macro or its halo
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set kept_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [$macro getHalo]
    if {[$box xMax] > [$keep xMin] - [$halo xMin] && [$box xMin] < [$keep xMax] + [$halo xMax] &&
        [$box yMax] > [$keep yMin] - [$halo yMin] && [$box yMin] < [$keep yMax] + [$halo yMax]} {
      incr kept_out
      break
    }
  }
}
if {$kept_out} {
  fail "$kept_out cells inside a macro keep-out"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getBTerms]]} {
    fail "supply $net has no block pin"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

# pins
set report [open $out/pins.csv w]
puts $report "port,layer,x,y,edge"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      puts $report [join [list [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y] $edge] ,]
    }
  }
}
close $report

# regions of the floorplan, cell density after placement
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}
set regions [open $::env(ALC_FLOORPLAN_DIR)/regions.csv]
set report [open $out/regions.csv w]
puts $report "region,area_um2,cell_area_um2,density"
gets $regions
while {[gets $regions line] >= 0} {
  lassign [split $line ,] region x_low y_low x_high y_high
  set low_x [expr {round($x_low * $dbu)}]
  set low_y [expr {round($y_low * $dbu)}]
  set high_x [expr {round($x_high * $dbu)}]
  set high_y [expr {round($y_high * $dbu)}]
  set area 0.0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1 cell_area
    set cx [expr {($cx0 + $cx1) / 2}]
    set cy [expr {($cy0 + $cy1) / 2}]
    if {$cx >= $low_x && $cx < $high_x && $cy >= $low_y && $cy < $high_y} {
      set area [expr {$area + $cell_area}]
    }
  }
  set region_area [expr {($high_x - $low_x) * double($high_y - $low_y)}]
  puts $report [format "%s,%.0f,%.0f,%.3f" $region [expr {$region_area / $dbu / $dbu}] \
    [expr {$area / $dbu / $dbu}] [expr {$area / $region_area}]]
}
close $regions
close $report

# slices
set outside 0
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$boundary xMin] || [$box xMax] > [$boundary xMax] ||
            [$box yMin] < [$boundary yMin] || [$box yMax] > [$boundary yMax]} {
          incr outside
        }
      }
    }
  }
}
if {$outside} {
  fail "$outside sliced registers outside their slice"
}

# summary
set flops 0
set scan_flops 0
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set report [open $out/summary.txt w]
puts $report "die_um [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $report "core_um [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $report "flops $flops"
puts $report "scan_flops $scan_flops"
puts $report "slices [llength [$block getRegions]]"
estimate_parasitics -placement
set slow [sta::find_scene slow]
puts $report "setup_wns_slow_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $report "setup_tns_slow_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
close $report
# netlist for the scan chain check
write_verilog $out/netlist.v
puts "CHECK DONE"
