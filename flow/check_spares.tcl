# every failure prints a FAIL line, and after SPARES DONE the script exits with 1

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  puts "SPARES DONE"
  exit [expr {$::failures ? 1 : 0}]
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "ODB is not given or does not exist"
}
if {![info exists ::env(OUT)]} {
  fail "OUT is not given"
}
if {$::failures} {
  finish
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# net drivers and loads
proc drivers {net} {
  return [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
}

proc input_ports {net} {
  return [lmap bterm [$net getBTerms] {if {[$bterm getIoType] eq "INPUT"} {$bterm getName} else continue}]
}

# antenna diodes are left out of the loads, since the router may hang one on
# any net and a diode reads nothing
proc loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {set iterm} else continue
  }]
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# tie cell on a pin
proc tie_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "" "is open"]
  }
  set drivers [drivers $net]
  set ports [input_ports $net]
  if {[llength $drivers] + [llength $ports] != 1} {
    return [list "" "is on [$net getName] with [expr {[llength $drivers] + [llength $ports]}] drivers"]
  }
  if {[llength $ports]} {
    return [list "" "is on port [lindex $ports 0]"]
  }
  set source [[lindex $drivers 0] getInst]
  set master [[$source getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    return [list "" "is driven by $master [$source getName] on [$net getName]"]
  }
  return [list $source ""]
}

# port behind a net
proc trace_back {net cells} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "an open net"]
    }
    set drivers [drivers $net]
    set ports [input_ports $net]
    if {[llength $drivers] + [llength $ports] != 1} {
      return [list "" "[$net getName] with [expr {[llength $drivers] + [llength $ports]}] drivers"]
    }
    if {[llength $ports]} {
      return [list [lindex $ports 0] $inversions]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $cells $master]} {
      return [list "" "$master [$inst getName]"]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return [list "" "more than 64 cells"]
}

# the scan path is followed through buffers and delay cells, which hold repair
# may put between two scan flops
set repeaters {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$}

# scan source of a net
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "an open net"]
    }
    set drivers [drivers $net]
    set ports [input_ports $net]
    if {[llength $ports]} {
      return [list "" "port [lindex $ports 0] without a scan-in buffer"]
    }
    if {[llength $drivers] != 1} {
      return [list "" "[$net getName] with [llength $drivers] drivers"]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set pin [[[lindex $drivers 0] getMTerm] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {$pin ne "Q"} {
        return [list "" "$master [$inst getName] pin $pin"]
      }
      return [list $inst ""]
    }
    # the port buffers that repair adds can stand ahead of the scan-in buffer
    if {[regexp {^scan_in_buffer_([0-9]+)$} [$inst getName] -> index]} {
      lassign [trace_back [[$inst findITerm A] getNet] $::repeaters] port inversions
      if {$port ne "scan_in\[$index\]" || $inversions != 0} {
        return [list "" "[$inst getName], whose input is not port scan_in\[$index\] through buffers"]
      }
      return [list $inst ""]
    }
    if {![regexp $::repeaters $master]} {
      return [list "" "$master [$inst getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" "more than 64 cells"]
}

# scan sinks of a net
proc scan_sinks {net} {
  set found {}
  set others {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> index] && $pin eq "A"} {
        set output [[$inst findITerm X] getNet]
        for {set depth 0} {$depth < 64 && $output ne "NULL" && ![llength [$output getBTerms]]} {incr depth} {
          set next [loads $output]
          if {[llength $next] != 1 || ![regexp $::repeaters [[[lindex $next 0] getInst] getMaster] getName]]} break
          set output [[[lindex $next 0] getInst] findITerm X]
          set output [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        }
        if {$output eq "NULL" || "scan_out\[$index\]" ni [lmap bterm [$output getBTerms] {$bterm getName}]} {
          lappend others "[$inst getName], whose output is not port scan_out\[$index\]"
        } else {
          lappend found $inst
        }
      } elseif {[regexp $::repeaters $master] && $pin eq "A" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend others [pin_text $iterm]
      }
    }
  }
  return [list $found $others]
}

# spares, ties and registers
set roles {
  ff sg13g2_sdfrbpq_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1 ao sg13g2_a21o_1 oa sg13g2_o21ai_1 buf sg13g2_buf_4
  cfgff sg13g2_sdfrbpq_1
}
set groups [dict create]
set spares {}
set role_of [dict create]
set group_of [dict create]
set named_ties {}
set registers {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    if {[string match spare_* $name] || [string match tie_spare_* $name]} {
      fail "$name ($master) is [$inst getPlacementStatus]"
    } else {
      lappend unplaced $name
    }
  }
  if {[string match spare_* $name]} {
    lappend spares $inst
    if {![regexp {^spare_([0-9][0-9])_([a-z0-9]+)$} $name -> group role] || ![dict exists $roles $role]} {
      fail "$name ($master) fits no spare group"
      continue
    }
    if {$master ne [dict get $roles $role]} {
      fail "$name is $master, not [dict get $roles $role]"
    }
    dict set groups $group $role $inst
    dict set role_of $inst $role
    dict set group_of $inst $group
  } elseif {[string match tie_spare_* $name]} {
    lappend named_ties $inst
  } elseif {[regexp {^sg13g2_(s?df[a-z]*|dl[hl]r?q?)_[0-9]+$} $master]} {
    lappend registers $inst
  }
}
foreach name [lrange [lsort $unplaced] 0 9] {
  fail "$name is not placed"
}
if {[llength $unplaced] > 10} {
  fail "[expr {[llength $unplaced] - 10}] more cells are not placed"
}
if {![llength $spares]} {
  fail "no spare cells"
}
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set spares [lsort -command by_name $spares]

# groups
set groups_min [setting SPARE_GROUPS_MIN 60]
if {[dict size $groups] < $groups_min} {
  fail "[dict size $groups] spare groups, fewer than $groups_min"
}
set cfg_min [setting SPARE_CFG_MIN 4]
set cfg_flops [llength [lsearch -all [dict values $role_of] cfgff]]
if {$cfg_flops < $cfg_min} {
  fail "$cfg_flops spare flip-flops on clk_cfg, fewer than $cfg_min"
}
foreach group [lsort [dict keys $groups]] {
  foreach {role master} $roles {
    if {$role ne "cfgff" && ![dict exists $groups $group $role]} {
      fail "group $group has no spare_${group}_$role ($master)"
    }
  }
}

# supplies of spares and their ties
proc check_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[pin_text $iterm] is not connected"
    } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
      fail "[pin_text $iterm] is on [$net getName], not a $type supply net"
    }
  }
}

# spare cells
set ties [dict create]
set scan_sides {}
# spares that a metal-only change has taken keep only their supplies
set used [setting SPARE_USED ""]
foreach inst $spares {
  set name [$inst getName]
  check_supplies $inst
  if {![dict exists $role_of $inst] || $name in $used} continue
  set role [dict get $role_of $inst]
  set flop [expr {$role in {ff cfgff}}]
  if {$flop && [$inst isDoNotTouch]} {
    fail "$name is dont_touch"
  } elseif {!$flop && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }

  if {!$flop} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        lassign [tie_cell $iterm] tie reason
        if {$tie eq ""} {
          fail "[pin_text $iterm] $reason, not tied"
        } else {
          dict lappend ties $tie $iterm
        }
      } elseif {$net ne "NULL" && [llength [loads $net]] + [llength [$net getBTerms]]} {
        set names [lmap load [loads $net] {pin_text $load}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        fail "[pin_text $iterm] is not open, [$net getName] reaches [join [lrange $names 0 3] {, }]"
      }
    }
    continue
  }

  foreach pin {D RESET_B} {
    set iterm [$inst findITerm $pin]
    lassign [tie_cell $iterm] tie reason
    if {$tie eq ""} {
      fail "$name/$pin $reason, not tied"
      continue
    }
    dict lappend ties $tie $iterm
    if {$pin eq "RESET_B" && [[$tie getMaster] getName] ne "sg13g2_tiehi"} {
      fail "$name/RESET_B is tied low by [$tie getName]"
    }
  }

  set clock [expr {$role eq "cfgff" ? "clk_cfg" : "clk_dsp"}]
  lassign [trace_back [[$inst findITerm CLK] getNet] {^sg13g2_(buf|inv)_[0-9]+$}] port detail
  if {$port eq ""} {
    fail "$name/CLK does not reach $clock through buffers and inverters, it stops at $detail"
  } elseif {$port ne $clock} {
    fail "$name/CLK reaches $port, not $clock"
  } elseif {$detail % 2} {
    fail "$name/CLK reaches $clock inverted"
  }

  lassign [trace_back [[$inst findITerm SCE] getNet] {^sg13g2_buf_[0-9]+$}] port detail
  if {$port eq ""} {
    fail "$name/SCE does not reach scan_en through buffers, it stops at $detail"
  } elseif {$port ne "scan_en"} {
    fail "$name/SCE reaches $port, not scan_en"
  }

  lassign [scan_source [[$inst findITerm SCD] getNet]] source reason
  if {$source eq $inst} {
    fail "$name is in no scan chain, its SCD is fed by its own Q"
    continue
  } elseif {$source eq ""} {
    fail "$name/SCD is not fed by a scan flop or scan-in buffer, it stops at $reason"
  } else {
    lappend scan_sides $inst $source
  }

  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    fail "$name/Q is open, not on a scan chain"
    continue
  }
  lassign [scan_sinks $q] found others
  if {[llength $others]} {
    fail "$name/Q reaches [join [lrange $others 0 3] {, }] beside the scan path"
  }
  if {[llength $found] != 1} {
    fail "$name/Q feeds [llength $found] scan inputs or scan-out buffers, not one"
  } else {
    lappend scan_sides $inst [lindex $found 0]
  }
}

# scan neighbours on the same clock
set gated {^sg13g2_(buf_[0-9]+|inv_[0-9]+|s?lgcp_[0-9]+)$}
foreach {inst neighbour} $scan_sides {
  if {![string match sg13g2_sdf* [[$neighbour getMaster] getName]]} continue
  set clock [expr {[dict get $role_of $inst] eq "cfgff" ? "clk_cfg" : "clk_dsp"}]
  lassign [trace_back [[$neighbour findITerm CLK] getNet] $gated] port detail
  if {$port ne "" && $port ne $clock} {
    fail "[$inst getName] on $clock has the scan neighbour [$neighbour getName] on $port"
  }
}

# ties
foreach tie $named_ties {
  if {![dict exists $ties $tie]} {
    dict set ties $tie {}
  }
}
set tie_masters {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
dict for {tie spare_pins} $ties {
  set name [$tie getName]
  set master [[$tie getMaster] getName]
  check_supplies $tie
  if {![string match tie_spare_* $name]} {
    fail "$name ties [pin_text [lindex $spare_pins 0]] but is not named tie_spare_*"
  }
  if {![dict exists $tie_masters $master]} {
    fail "$name is $master, not a tie cell"
    continue
  }
  set net [[$tie findITerm [dict get $tie_masters $master]] getNet]
  # a change that takes spares can leave their tie without loads
  if {($net eq "NULL" || ![llength [loads $net]]) && $used ne ""} {
    puts "spares: $name drives nothing after the change"
    continue
  }
  if {$net eq "NULL" || ![llength [loads $net]]} {
    fail "$name drives nothing"
    continue
  }
  foreach bterm [$net getBTerms] {
    fail "$name drives port [$bterm getName]"
  }
  foreach iterm [loads $net] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      fail "$name drives [pin_text $iterm], which is no spare"
    }
  }
}

# budget
set budget [setting SPARE_BUDGET 1000]
set cells [expr {[llength $spares] + [dict size $ties]}]
if {$cells > $budget} {
  fail "[llength $spares] spare cells and [dict size $ties] ties make $cells cells, more than $budget"
}

# reach of every register
set reach [setting SPARE_REACH_UM 150]
set centres [dict create]
dict for {group members} $groups {
  set xs [lmap inst [dict values $members] {lindex [centre $inst] 0}]
  set ys [lmap inst [dict values $members] {lindex [centre $inst] 1}]
  dict set centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest {}
set beyond {}
if {[dict size $centres]} {
  foreach register [lsort -command by_name $registers] {
    lassign [centre $register] x y
    set nearest {}
    dict for {group point} $centres {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $group]
      }
    }
    lassign $nearest distance group
    if {$farthest eq "" || $distance > [lindex $farthest 0]} {
      set farthest [list $distance $group $register]
    }
    if {$distance > $reach * $::dbu} {
      lappend beyond [list $register $group $distance]
    }
  }
}
set out $::env(OUT)
file mkdir $out
set report [open $out/spares_beyond_reach.csv w]
puts $report "register,master,x_um,y_um,nearest_group,distance_um"
foreach entry $beyond {
  lassign $entry register group distance
  lassign [centre $register] x y
  puts $report [join [list [$register getName] [[$register getMaster] getName] [um $x] [um $y] $group [um $distance]] ,]
}
close $report
foreach entry [lrange $beyond 0 9] {
  lassign $entry register group distance
  fail "register [$register getName] lies [um $distance] um from the nearest spare group $group, beyond $reach um"
}
if {[llength $beyond] > 10} {
  fail "[expr {[llength $beyond] - 10}] more registers lie beyond $reach um, see $out/spares_beyond_reach.csv"
}

# spare table
set report [open $out/spares.csv w]
puts $report "name,master,x_um,y_um,group,status,dont_touch,pins"
set served [dict create]
dict for {tie spare_pins} $ties {
  dict set served $tie [lsort -unique [lmap iterm $spare_pins {dict get $group_of [$iterm getInst]}]]
}
foreach inst [concat $spares [lsort -command by_name [dict keys $ties]]] {
  set group ""
  if {[dict exists $group_of $inst]} {
    set group [dict get $group_of $inst]
  } elseif {[dict exists $served $inst]} {
    set group [dict get $served $inst]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=-"
    } else {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $report [join [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $group \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins { }]] ,]
}
close $report

# summary
set masters [dict create]
foreach inst [concat $spares [dict keys $ties]] {
  dict incr masters [[$inst getMaster] getName]
}
puts "spares: [join [lmap master [lsort [dict keys $masters]] {format "%d %s" [dict get $masters $master] $master}] {, }]"
puts "spares: [dict size $groups] groups (at least $groups_min), [llength $spares] spare cells and [dict size $ties] ties make $cells cells of a budget of $budget"
if {$farthest ne ""} {
  lassign $farthest distance group register
  puts "spares: farthest register [$register getName] at [um $distance] um from group $group, [llength $beyond] of [llength $registers] registers beyond $reach um"
}
puts "spares: $::failures failures, table in $out/spares.csv"
finish
