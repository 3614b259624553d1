# late arrival of the slow corner, or with min the early one of the fast corner
proc alc_arrival {pin_name {min_max max}} {
  set latest ""
  foreach pin [get_pins $pin_name] {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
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

# top of the clk_dsp tree. The builder makes one tree for registers, gates and
# SRAM pins without balancing latency, and the edits below place the gates and
# the SRAM pins in it.

proc alc_new_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc alc_is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc alc_gates {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {![alc_is_gate $inst]} continue
    set inst
  }]
}

# sinks below a clock net, through clock buffers but not through gates
proc alc_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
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

proc alc_mean_arrival {iterms {min_max max}} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [alc_arrival [alc_iterm_name $iterm] $min_max]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# mean register arrival below the port without a gate, and below each gate
proc alc_branch_means {port {min_max max}} {
  set ungated {}
  foreach iterm [alc_net_sinks [[ord::get_db_block] findNet $port]] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![alc_is_gate $inst]} { lappend ungated $iterm }
  }
  set means [dict create ungated [list [alc_mean_arrival $ungated $min_max] [llength $ungated]]]
  foreach gate [alc_gates] {
    set sinks [alc_net_sinks [[$gate findITerm GCLK] getNet]]
    dict set means [$gate getName] [list [alc_mean_arrival $sinks $min_max] [llength $sinks]]
  }
  return $means
}

proc alc_register_mean {means} {
  set total 0.0
  set count 0
  dict for {branch entry} $means {
    lassign $entry mean registers
    set total [expr {$total + $mean * $registers}]
    incr count $registers
  }
  return [expr {$total / $count}]
}

proc alc_report_branches {stage port} {
  set means [alc_branch_means $port]
  set early [alc_branch_means $port min]
  dict for {branch entry} $means {
    lassign $entry mean registers
    utl::info FLW 988 [format "%s: %s mean %.3f ns slow, %.3f ns fast, over %d registers" $stage $branch \
      $mean [lindex [dict get $early $branch] 0] $registers]
  }
}

# a branch's offset from the register mean, in slow-corner ns, as the mean of
# its slow offset and its fast offset scaled to the slow corner. Balanced on
# slow arrivals alone, the capture branches came 0.076 ns late at fast, where
# they set the hold margin of the observation inputs.
proc alc_branch_offsets {port} {
  set means [alc_branch_means $port]
  set early [alc_branch_means $port min]
  set mean [alc_register_mean $means]
  set early_mean [alc_register_mean $early]
  set scale [expr {$mean / $early_mean}]
  set offsets [dict create]
  dict for {branch entry} $means {
    set slow [expr {[lindex $entry 0] - $mean}]
    set fast [expr {[lindex [dict get $early $branch] 0] - $early_mean}]
    dict set offsets $branch [list [expr {($slow + $fast * $scale) / 2}] $slow $fast]
  }
  return $offsets
}

proc alc_timing_update {} {
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}

# takes off clock buffers left without loads, up the tree
proc alc_prune_clock_net {net} {
  while {$net ne "NULL" && [$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![alc_is_clock_buffer [$driver getInst]]} return
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# a clock buffer that lands on a macro or its halo moves to the nearest side
# outside it
proc alc_clear_point {x y} {
  set block [ord::get_db_block]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x_low [expr {[$box xMin] - [$halo xMin] - $margin}]
    set y_low [expr {[$box yMin] - [$halo yMin] - $margin}]
    set x_high [expr {[$box xMax] + [$halo xMax] + $margin}]
    set y_high [expr {[$box yMax] + [$halo yMax] + $margin}]
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
    set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
      [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $margin)}]]
}

# point at a distance along the path that runs upright first, then across
proc alc_path_point {from to distance} {
  lassign $from x y
  lassign $to to_x to_y
  set upright [expr {abs($to_y - $y)}]
  if {$distance <= $upright} {
    return [list $x [expr {$y + ($to_y >= $y ? 1 : -1) * $distance}]]
  }
  return [list [expr {$x + ($to_x >= $x ? 1 : -1) * ($distance - $upright)}] $to_y]
}

# chain of buffers from a driver along the path to a point, at most spacing
# apart, fed from net. Returns the chain's last net.
proc alc_repeater_chain {net master from to spacing prefix} {
  lassign $from x y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    lassign [alc_clear_point {*}[alc_path_point $from $to [expr {$length * $index / ($count + 1)}]]] point_x point_y
    set buffer [alc_new_clock_buffer $master ${prefix}_$index $net $point_x $point_y]
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

# loads of a trunk net further than spacing_um from its driver get a chain of
# repeaters each
proc alc_repeat_loads {net master spacing_um} {
  set block [ord::get_db_block]
  set spacing [expr {round($spacing_um * [$block getDbUnitsPerMicron])}]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set added 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= $spacing} continue
    set prefix "clkbuf_repeat_[string map {. _ \\ {} [ _ ] _} [[$iterm getInst] getName]]"
    $iterm disconnect
    set chain [alc_repeater_chain $net $master [list $x $y] [list $load_x $load_y] $spacing $prefix]
    $iterm connect $chain
    incr added
  }
  if {$added} { utl::info FLW 978 "[$net getName]: $added loads behind repeaters" }
}

# the tap or trunk buffer above a gate's repeaters
proc alc_branch_head {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {[string match clkbuf_repeat_* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# the port drives one buffer beside its pin, and repeaters carry the clock
# from there to the loads of the built tree. Returns the entry's last net,
# which the tree plan takes as the top of the tree.
proc alc_clock_entry {port master spacing_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set to [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]

  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set from [alc_clear_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set entry [alc_new_clock_buffer $master clkbuf_entry_$port $port_net {*}$from]
  foreach iterm $loads {
    $iterm disconnect
  }
  set spacing [expr {round($spacing_um * $dbu)}]
  set last [alc_repeater_chain [[$entry findITerm X] getNet] $master $from $to $spacing clkbuf_entry_${port}]
  lassign [alc_clear_point {*}$to] to_x to_y
  set buffer [alc_new_clock_buffer $master clkbuf_entry_${port}_last $last $to_x $to_y]
  set last [[$buffer findITerm X] getNet]
  set ::alc_entry_last [$buffer getName]
  foreach iterm $loads {
    $iterm connect $last
  }
  utl::info FLW 976 [format "%s: entry of %d buffers over %.0f um, top of the tree %s" $port \
    [expr {[llength [alc_clock_path $last]] }] [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}] [$last getName]]
  alc_check_entry $port
  return [$last getName]
}

# buffers from the port down to a net
proc alc_clock_path {net} {
  set path {}
  while {[$net getBTerms] eq ""} {
    set inst [[$net getFirstOutput] getInst]
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

proc alc_check_entry {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] { [$iterm getInst] getName }]
  if {[llength [$port_net getBTerms]] != 1} { lappend loads "another port" }
  if {$loads ne [list clkbuf_entry_$port]} {
    utl::error FLW 977 "the port net $port drives [join $loads {, }] instead of its entry buffer alone"
  }
}

# the gates hang on a trunk buffer of their own, at their centroid on the
# port net, so that they are clocked well ahead of the registers
proc alc_gate_trunk {port master} {
  set block [ord::get_db_block]
  set gates [alc_gates]
  set x 0
  set y 0
  foreach gate $gates {
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  # the trunk takes the entry one stage above the top, so that a gate behind
  # a repeater of the trunk still comes no later than the register tree
  set feed [$block findNet $port]
  set driver [[$feed getFirstOutput] getInst]
  if {[string match clkbuf_entry_* [$driver getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  set trunk [alc_new_clock_buffer $master clkbuf_gates $feed \
    [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]]
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set old [$clock getNet]
    $clock disconnect
    $clock connect [[$trunk findITerm X] getNet]
    alc_prune_clock_net $old
  }
  alc_repeat_loads [[$trunk findITerm X] getNet] $master $::alc_repeat_um
  utl::info FLW 990 "[llength $gates] clock gates on the trunk [$trunk getName]"
}

# the gate and the tree below it take longer than the register tree below its
# root, so the register tree starts later by whole buffer stages
proc alc_register_stages {port master stage_ns} {
  set block [ord::get_db_block]
  set means [alc_branch_means $port]
  alc_report_branches "gate trunk" $port
  set ungated [lindex [dict get $means ungated] 0]
  set gated [alc_register_mean [dict remove $means ungated]]
  set count [expr {max(0, round(($gated - $ungated) / $stage_ns))}]
  utl::info FLW 991 [format "gated registers %.3f ns after the ungated ones, %d register stages" \
    [expr {$gated - $ungated}] $count]
  if {$count == 0} return

  set port_net [$block findNet $port]
  set roots [lmap iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_gates"} continue
    set iterm
  }]
  if {[llength $roots] != 1} {
    utl::error FLW 994 "the net $port drives [llength $roots] tree roots besides the gate trunk"
  }
  set root [lindex $roots 0]
  lassign [$root getAvgXY] found x y
  set feed $port_net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [alc_new_clock_buffer $master delaybuf_regs_$stage $feed $x $y]
    set feed [[$buffer findITerm X] getNet]
  }
  $root disconnect
  $root connect $feed
  alc_timing_update
}

# the port net and the outputs of the register stages, earliest first, each
# with its arrival. They are short nets at the root, where branches that must
# come early are tapped through a buffer of their own, so that their long
# wires stay off the stages.
proc alc_stage_taps {port} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $port]]
  for {set stage 0} {[$block findInst delaybuf_regs_$stage] ne "NULL"} {incr stage} {
    lappend nets [[[$block findInst delaybuf_regs_$stage] findITerm X] getNet]
  }
  return [lmap net $nets {
    set load [lindex [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] 0]
    list $net [alc_arrival [alc_iterm_name $load]]
  }]
}

# connects a tap buffer to the stage whose arrival is nearest to the input
# arrival that puts its sinks on target
proc alc_stage_tap {buffer offset taps} {
  set input [$buffer findITerm A]
  set wanted [expr {[alc_arrival [alc_iterm_name $input]] - $offset}]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} { set best $tap }
  }
  set net [lindex $best 0]
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
  return [$net getName]
}

proc alc_root_location {} {
  set stage [[ord::get_db_block] findInst delaybuf_regs_0]
  if {$stage eq "NULL"} { utl::error FLW 995 "no register stage to tap" }
  lassign [[$stage findITerm A] getAvgXY] found x y
  return [list $x $y]
}

# entry nets above the top of the tree, from the gate trunk's feed up to the
# port's own buffer, latest first
proc alc_entry_nets {} {
  set block [ord::get_db_block]
  set net [[[$block findInst $::alc_entry_last] findITerm A] getNet]
  set nets {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_entry_* [$driver getName]] || [string match clkbuf_entry_tap_* [$driver getName]]} break
    lappend nets $net
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

# a gate that comes late on the trunk, where it sits behind a repeater, takes
# a tap buffer of its own on the entry beside the entry buffer that drives the
# tapped net. Step -1 moves it one entry net earlier, 1 one net later, and a
# gate on the trunk starts on the trunk's own feed. Returns the tapped net, or
# nothing where the entry has no net left that way.
proc alc_entry_tap {gate step master} {
  set block [ord::get_db_block]
  set clock [$gate findITerm CLK]
  set head [alc_branch_head $clock]
  set nets [alc_entry_nets]
  if {[$head getName] eq "clkbuf_gates"} {
    set index 0
  } else {
    set index [expr {[lsearch -exact $nets [[$head findITerm A] getNet]] - $step}]
  }
  if {$index < 0 || $index >= [llength $nets]} { return "" }
  set net [lindex $nets $index]
  lassign [[$net getFirstOutput] getAvgXY] found x y

  set name "clkbuf_entry_tap_[string map {. _ \\ {} [ _ ] _} [$gate getName]]_$index"
  set buffer [alc_new_clock_buffer $master $name $net $x $y]
  set old [$clock getNet]
  $clock disconnect
  $clock connect [[$buffer findITerm X] getNet]
  alc_prune_clock_net $old
  alc_repeat_loads [[$buffer findITerm X] getNet] $master $::alc_repeat_um
  alc_timing_update
  return [$net getName]
}

# a gate whose registers still come early leaves the trunk for a tap buffer
# on the register stages
proc alc_balance_gates {port master tolerance} {
  set block [ord::get_db_block]
  lassign [alc_root_location] x y
  for {set pass 0} {$pass < 3} {incr pass} {
    set offsets [alc_branch_offsets $port]
    set taps [alc_stage_taps $port]
    set moved 0
    foreach gate [alc_gates] {
      set offset [lindex [dict get $offsets [$gate getName]] 0]
      if {abs($offset) < $tolerance} continue
      set clock [$gate findITerm CLK]
      set driver [alc_branch_head $clock]
      if {[string match clkbuf_entry_tap_* [$driver getName]] || ([$driver getName] eq "clkbuf_gates" && $offset > 0)} {
        set tap [alc_entry_tap $gate [expr {$offset > 0 ? -1 : 1}] $master]
        if {$tap eq ""} continue
        lassign [dict get $offsets [$gate getName]] combined slow fast
        utl::info FLW 979 [format "%s %+.3f ns from the register mean (%+.3f ns slow, %+.3f ns fast), tapped on the entry at %s" \
          [$gate getName] $combined $slow $fast $tap]
        incr moved
        continue
      }
      if {[$driver getName] eq "clkbuf_gates"} {

        # the new tap buffer starts on the last stage, and its own delay and
        # wire count against the gate's arrival on the trunk
        set wanted [expr {[alc_arrival [alc_iterm_name $clock]] - $offset}]
        set name "clkbuf_gate_[string map {. _ \\ {} [ _ ] _} [$gate getName]]"
        set driver [alc_new_clock_buffer $master $name [lindex [lindex $taps end] 0] $x $y]
        set old [$clock getNet]
        $clock disconnect
        $clock connect [[$driver findITerm X] getNet]
        alc_prune_clock_net $old
        alc_repeat_loads [[$driver findITerm X] getNet] $master $::alc_repeat_um
        alc_timing_update
        set offset [expr {[alc_arrival [alc_iterm_name $clock]] - $wanted}]
        set taps [alc_stage_taps $port]
      }
      set tap [alc_stage_tap $driver $offset $taps]
      lassign [dict get $offsets [$gate getName]] combined slow fast
      utl::info FLW 992 [format "%s %+.3f ns from the register mean (%+.3f ns slow, %+.3f ns fast), tapped at %s" \
        [$gate getName] $combined $slow $fast $tap]
      incr moved
    }
    if {!$moved} break
    alc_timing_update
  }
}

# each SRAM has a branch buffer beside its clock pins, fed by a buffer of its
# own at the root that is tapped from the register stages where the macro's
# pins arrive `early` ns before the register mean. The SRAM read paths rely on
# it, at the cost of input setup, which kept about 1.45 ns at the tree stage
# of the first run.
proc alc_sram_branches {port root_master branch_master early} {
  set block [ord::get_db_block]
  set macros [dict create]
  foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros [$inst getName] [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  lassign [alc_root_location] root_x root_y
  set width [[[ord::get_db] findMaster $branch_master] getWidth]
  set roots [dict create]
  set taps [alc_stage_taps $port]
  dict for {macro pins} $macros {
    set inst [$block findInst $macro]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign [[lindex $pins 0] getAvgXY] found x y
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
      set x [expr {[$box xMax] + [$halo xMax]}]
    } else {
      set x [expr {[$box xMin] - [$halo xMin] - $width}]
    }
    set name [string map {. _} $macro]
    set root [alc_new_clock_buffer $root_master "clkbuf_sram_root_$name" [lindex [lindex $taps end] 0] $root_x $root_y]
    set buffer [alc_new_clock_buffer $branch_master "clkbuf_sram_$name" [[$root findITerm X] getNet] $x $y]
    foreach pin $pins {
      set old [$pin getNet]
      $pin disconnect
      $pin connect [[$buffer findITerm X] getNet]
      alc_prune_clock_net $old
    }
    dict set roots $macro $root
  }
  alc_timing_update
  set ::sram_roots $roots
  set ::sram_pins $macros
  alc_tune_sram_branches $port $early
}

proc alc_tune_sram_branches {port early} {
  set roots $::sram_roots
  set macros $::sram_pins
  for {set pass 0} {$pass < 4} {incr pass} {
    set target [expr {[alc_register_mean [alc_branch_means $port]] - $early}]
    set taps [alc_stage_taps $port]
    set moved 0
    dict for {macro root} $roots {
      set latest ""
      foreach pin [dict get $macros $macro] {
        set arrival [alc_arrival [alc_iterm_name $pin]]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      }
      set offset [expr {$latest - $target}]
      if {abs($offset) < 0.05} continue
      set before [[[$root findITerm A] getNet] getName]
      set tap [alc_stage_tap $root $offset $taps]
      if {$tap ne $before} {
        utl::info FLW 993 [format "%s %+.3f ns from its target, tapped at %s" $macro $offset $tap]
        incr moved
      }
    }
    if {!$moved} break
    alc_timing_update
  }
}

# the SRAM and gate taps load the stages, which can leave the ungated
# registers late by more than half a stage. The last stage then goes, and its
# loads move to the stage before it.
proc alc_trim_register_stages {port tolerance} {
  set block [ord::get_db_block]
  set means [alc_branch_means $port]
  set offset [expr {[lindex [dict get $means ungated] 0] - [alc_register_mean $means]}]
  set last [expr {[llength [alc_stage_taps $port]] - 2}]
  if {$offset < $tolerance || $last < 1} { return 0 }
  set stage [$block findInst delaybuf_regs_$last]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $stage} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  utl::info FLW 997 [format "ungated registers %+.3f ns from the register mean, register stage %d taken out" $offset $last]
  alc_timing_update
  return 1
}

# the plan clocks every SRAM early: a pin more than 0.1 ns after its target, or
# so early that input setup would suffer, stops the stage
proc alc_check_sram_clocks {port early} {
  set target [expr {[alc_register_mean [alc_branch_means $port]] - $early}]
  set outside 0
  foreach pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set name [get_full_name $pin]
    set arrival [alc_arrival $name]
    utl::info FLW 984 [format "%s arrives at %.3f ns, target %.3f ns" $name $arrival $target]
    if {$arrival > $target + 0.1 || $arrival < $target - 0.25} { incr outside }
  }
  if {$outside} {
    utl::error FLW 986 "$outside SRAM clock pins arrive more than 0.1 ns after or 0.25 ns before their target of [format %.3f $target] ns"
  }
}

# branches whose mean still lies apart from the register mean are reported
proc alc_check_branches {port tolerance} {
  dict for {branch entry} [alc_branch_offsets $port] {
    lassign $entry offset slow fast
    if {abs($offset) > $tolerance} {
      utl::warn FLW 996 [format "%s mean %+.3f ns from the register mean (%+.3f ns slow, %+.3f ns fast)" $branch $offset $slow $fast]
    }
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

proc alc_isolate_tapped_sinks {span_um master} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach entry [alc_tapped_sinks $span] {
    lassign $entry net registers
    foreach iterm $registers {
      set name "clkbuf_tap_[llength [$block getInsts]]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
