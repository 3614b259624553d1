# The change of release 1.3, by metal only on the signed base block: STATUS bit 2
# becomes the accumulator saturation flag ACC_SAT and ID reads revision 2.
# Only spare cells are used. No cell is added, removed, moved or resized, and
# every net that the change taps is found from named registers and checked by
# its logic function before and after the rewiring.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(ALC_ECO1_SOURCE)
read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# sign-off's extraction of the signed block, one SPEF a corner, so that the
# tapped leaves are chosen by their slack
foreach corner $::env(CORNERS) {
  set spef [glob $::env(ALC_ECO1_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} { utl::error FLW 980 "no single $corner SPEF in $::env(ALC_ECO1_SPEF_DIR)" }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ALC_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {150 * $dbu}]
set report [open $::env(RESULTS_DIR)/eco1_change.txt w]
set ::started [clock milliseconds]

proc step {what} {
  set now [clock milliseconds]
  puts [format "ECO1 %-44s %6.1f s" $what [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

proc record {line} {
  puts "ECO1 $line"
  puts $::report $line
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# the one register whose name, without escapes, matches the pattern, in
# which brackets stand for themselves
proc register {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { utl::error FLW 981 "[llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 986 "[$net getName] has no driving cell"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc worst_slack {net} {
  set ends [find_timing_paths -through [get_nets [$net getName]] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

step "read"

# logic functions of the standard cells, from the kit's Liberty
set ::functions [dict create]
foreach lib $::env(LIB_FILES) {
  if {![string match *sg13g2_stdcell* [file tail $lib]]} continue
  set cell ""
  set pin ""
  set in [open $lib]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
      set text [string map {! ~ * & + |} $text]
      regsub -all {\m([A-Z][A-Za-z0-9_]*)\M} $text {$in(\1)} text
      dict set ::functions $cell $pin $text
    }
  }
  close $in
  break
}
if {[dict size $::functions] == 0} { utl::error FLW 982 "no cell functions read from LIB_FILES" }

# Nets are evaluated on 16,384 patterns at once, one bit each, as Tcl
# integers. Chosen nets are variables, and any other start point (a register,
# a macro output, a tie) takes random but repeatable bits.
set ::patterns 16384
set ::mask [expr {(1 << $::patterns) - 1}]
expr {srand(1303)}

proc random_bits {} {
  set value 0
  for {set bit 0} {$bit < $::patterns} {incr bit 30} {
    set value [expr {$value | (int(rand() * (1 << 30)) << $bit)}]
  }
  return [expr {$value & $::mask}]
}

# bit k of the pattern index, as a pattern
proc variable_bits {index} {
  set period [expr {1 << ($index + 1)}]
  set value [expr {((1 << (1 << $index)) - 1) << (1 << $index)}]
  while {$period < $::patterns} {
    set value [expr {$value | ($value << $period)}]
    set period [expr {$period * 2}]
  }
  return [expr {$value & $::mask}]
}

array set ::start {}
array set ::value {}
array set ::override {}
array set ::pin_override {}

proc forget {} {
  array unset ::value
  array set ::value {}
}

proc value {net} {
  set name [$net getName]
  if {[info exists ::override($name)]} { return $::override($name) }
  if {[info exists ::value($name)]} { return $::value($name) }
  if {[info exists ::start($name)]} { return $::start($name) }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set master [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
  if {$driver eq "" || [$master isSequential]
      || ![dict exists $::functions [$master getName] [[$driver getMTerm] getName]]} {
    set ::start($name) [random_bits]
    return $::start($name)
  }
  set function [dict get $::functions [$master getName] [[$driver getMTerm] getName]]
  set inst [$driver getInst]
  array set in {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[info exists ::pin_override([$inst getName]/$pin)]} {
      set in($pin) [apply $::pin_override([$inst getName]/$pin) [value $input]]
    } else {
      set in($pin) [expr {$input eq "NULL" ? 0 : [value $input]}]
    }
  }
  set ::value($name) [expr "($function) & \$::mask"]
  return $::value($name)
}

# nets in the fan-out of the given nets, through combinational cells only
proc fanout_nets {nets depth} {
  set found [dict create]
  set front $nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set output [output_net $inst]
        if {$output eq "" || [dict exists $found [$output getName]]} continue
        dict set found [$output getName] $output
        lappend next $output
      }
    }
    set front $next
  }
  return [dict values $found]
}

# nets in the fan-in of a net, nearest first
proc fanin_nets {net depth} {
  set found [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set source [$input getNet]
          if {$source in $found || [$source getSigType] ne "SIGNAL"} continue
          lappend found $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  return $found
}

# the nets that compute a pattern, or its complement when inverted is 1
proc nets_with {candidates pattern inverted} {
  set target [expr {$inverted ? ~$pattern & $::mask : $pattern}]
  set found {}
  foreach net $candidates {
    if {[value $net] == $target} { lappend found $net }
  }
  return $found
}

# registers of the change
set acc_i_sign [register {u_bin_update.acc_q[24]*}]
set acc_i_top [register {u_bin_update.acc_q[23]*}]
set acc_q_sign [register {u_bin_update.acc_q[49]*}]
set acc_q_top [register {u_bin_update.acc_q[48]*}]
set bin_valid [register {u_bin_update.bin_valid_q[4]*}]
set req_sync [register {u_regs.u_req_sync.q*}]
set cfg_up_sync [register {u_regs.u_cfg_up_sync.q*}]
set ack_level [register {u_regs.ack_level*}]
set hold_we [register {u_cfg_port.hold_we*}]
set wdata_2 [register {u_cfg_port.hold_wdata[2]*}]
for {set bit 0} {$bit < 3} {incr bit} {
  set rdata($bit) [register "u_regs.rdata_hold\[$bit\]*"]
}
proc q {inst} { return [[$inst findITerm Q] getNet] }

# spares by group, with the groups within reach of a place
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set spare_cells $group $role $inst
  }
}
set ::taken {}
proc take {group role} {
  set inst [dict get $::spare_cells $group $role]
  lappend ::taken [$inst getName]
  return $inst
}
proc free {group role} {
  return [expr {[dict exists $::spare_cells $group $role]
    && [[dict get $::spare_cells $group $role] getName] ni $::taken}]
}

# the free spare of a role nearest to a place, within reach
proc nearest_spare {role place} {
  set best ""
  dict for {group cells} $::spare_cells {
    if {![free $group $role]} continue
    set d [distance [dict get $cells $role] $place]
    if {$d <= $::reach && ($best eq "" || $d < [lindex $best 0])} { set best [list $d $group] }
  }
  if {$best eq ""} { utl::error FLW 983 "no free spare $role within 150 um of [$place getName]" }
  return [take [lindex $best 1] $role]
}
step "registers and spares"

# rewiring. A held spare cannot be reconnected, so each spare that the change
# takes is released first.
global_route -start_incremental
set ::touched [dict create]
proc rewire {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
proc new_net {inst pin} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[string tolower $pin]]
  rewire [$inst findITerm $pin] $net
  return $net
}

# sat24 overflow selects. The sign bit and the bit below it of each sum are
# the variables, and the selects are the nets that compute "positive
# overflow" (sign 0, bit 23 1) and "no negative overflow".
set ::selects {}
foreach {lane sign top} [list I $acc_i_sign $acc_i_top Q $acc_q_sign $acc_q_top] {
  forget
  array unset ::start
  array set ::start {}
  set s [variable_bits 0]
  set t [variable_bits 1]
  set ::start([[q $sign] getName]) $s
  set ::start([[q $top] getName]) $t
  set cone [fanout_nets [list [q $sign] [q $top]] 6]
  set positive [nets_with $cone [expr {~$s & $t & $::mask}] 0]
  set no_negative [nets_with $cone [expr {$s & ~$t & $::mask}] 1]
  foreach {kind nets} [list positive $positive no_negative $no_negative] {
    # the leaf: the most slack among the nets of the function with a free
    # load, so that no load moves onto the worst path through the select
    set best ""
    foreach net $nets {
      if {[loads $net] >= 8} continue
      set slack [worst_slack $net]
      if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $net] }
    }
    if {$best eq ""} { utl::error FLW 984 "lane $lane: no $kind select with a free load among [llength $nets]" }
    set net [lindex $best 1]
    dict set ::selects $lane $kind $net
    record [format "tap %-12s lane %s: %s, %d loads, worst slack %.3f ns (%d nets of that function)" \
      $kind $lane [$net getName] [loads $net] [lindex $best 0] [llength $nets]]
  }
}
step "overflow selects"

# register port decodes. The fourteen word-address bits are the variables,
# so that each decode is checked on every address.
forget
array unset ::start
array set ::start {}
for {set bit 2} {$bit < 16} {incr bit} {
  set ::start([[q [register "u_cfg_port.hold_addr\[$bit\]*"]] getName]) [variable_bits [expr {$bit - 2}]]
}
set address_nets {}
for {set bit 2} {$bit < 16} {incr bit} {
  lappend address_nets [q [register "u_cfg_port.hold_addr\[$bit\]*"]]
}
set cone [fanout_nets $address_nets 8]
foreach {kind word} {id 0 status 2} {
  set best ""
  foreach net [nets_with $cone [expr {1 << $word}] 0] {
    if {[loads $net] >= 8} continue
    set d [distance [driver_inst $net] $rdata(0)]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
  }
  if {$best eq ""} { utl::error FLW 985 "no $kind word decode with a free load" }
  set decode($kind) [lindex $best 1]
  record [format "tap %-12s %s, %d loads" "$kind decode" [$decode($kind) getName] [loads $decode($kind)]]
}

step "address decodes"

# a net and its buffered copies, found by function: every net in the
# fan-out of the net's first unbuffered driver that computes the same bits
proc copies {net} {
  set root $net
  while 1 {
    set inst [driver_inst $root]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![dict exists $::functions $master]
        || [dict get $::functions $master] ne [list X {$in(A)}]} break
    set root [[$inst findITerm A] getNet]
  }
  set bits [value $root]
  set found [list $root]
  foreach other [fanout_nets [list $root] 10] {
    if {[value $other] == $bits} { lappend found $other }
  }
  return $found
}

# a copy with room for more loads nearest to a cell. Where every copy is
# at the fanout limit, the nearest is split by a spare buffer, which takes
# over the load nearest to it.
proc copy_near {net place needed} {
  set best ""
  set nearest ""
  foreach copy [copies $net] {
    set d [distance [driver_inst $copy] $place]
    if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d $copy] }
    if {[loads $copy] + $needed > 8} continue
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $copy] }
  }
  if {$best ne ""} { return [lindex $best 1] }
  set copy [lindex $nearest 1]
  set buffer [nearest_spare buf $place]
  set moved ""
  foreach iterm [$copy getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$moved eq "" || [distance [$iterm getInst] $buffer] < [distance [$moved getInst] $buffer]} { set moved $iterm }
  }
  rewire [$buffer findITerm A] $copy
  set split [new_net $buffer X]
  rewire $moved $split
  record "split [$copy getName] at the fanout limit: [[$moved getInst] getName] behind [$buffer getName]"
  return $split
}

# the pin of a gate in the fan-in of a register's D where a change gives the
# expected D, nearest to the register first. The change is a lambda on the
# pin's bits.
proc change_point {register change expected} {
  set d [[$register findITerm D] getNet]
  set cone [fanin_nets $d 6]
  set control [fanout_nets [concat $::control_nets [list [q $register]]] 8]
  foreach net $cone {
    if {$net in $control || $net in $::control_nets} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      set output [output_net $inst]
      if {$output eq "" || $output ni $cone} continue
      set key [$inst getName]/[[$iterm getMTerm] getName]
      set ::pin_override($key) $change
      forget
      set result [value $d]
      unset ::pin_override($key)
      forget
      if {$result == $expected} { return $iterm }
    }
  }
  return ""
}

# the flag's flip-flop by the port, and the decode copies nearest to it,
# chosen while the patterns still hold every word address
set flop [nearest_spare ff $rdata(2)]
set status_net [copy_near $decode(status) $flop 2]
set id_net [copy_near $decode(id) $flop 2]

# The register port's changes are checked on other patterns. On every word
# address, as above, ID and STATUS would each take one pattern of 16,384,
# and a read of them almost none, so a wrong change could pass. Here a
# quarter of the patterns address ID, a quarter STATUS, a quarter one of
# the 16 lowest words, where the other registers lie, and a quarter any
# word, against random values of every other start point.
forget
array unset ::start
array set ::start {}
set words {}
for {set pattern 0} {$pattern < $::patterns} {incr pattern} {
  lappend words [lindex [list 0 2 [expr {int(rand() * 16)}] [expr {int(rand() * 16384)}]] [expr {$pattern % 4}]]
}
for {set bit 2} {$bit < 16} {incr bit} {
  set digits ""
  foreach word [lreverse $words] {
    append digits [expr {($word >> ($bit - 2)) & 1}]
  }
  set ::start([[q [register "u_cfg_port.hold_addr\[$bit\]*"]] getName]) [expr "0b$digits"]
}

# register port start points: the handshake registers and the write data.
# A change of read data goes ahead of the write-zero select and the hold
# register's load enable, so on a net that none of these registers reach.
set strobe [expr {[value [q $req_sync]] & ~[value [q $ack_level]] & [value [q $cfg_up_sync]] & $::mask}]
set we [value [q $hold_we]]
set read [expr {$strobe & ~$we & $::mask}]
set ::control_nets [list [q $req_sync] [q $ack_level] [q $cfg_up_sync] [q $hold_we]]
set write [expr {$strobe & $we}]
set flag_bits [value [q $flop]]
set id_bits [value $decode(id)]
set status_bits [value $decode(status)]

# ID: revision 2 for 1, read data bits 1 and 0 inverted under the ID decode
foreach bit {1 0} {
  forget
  set before [value [[$rdata($bit) findITerm D] getNet]]
  set expected_d($bit) [expr {$before ^ ($read & $id_bits)}]
  set point($bit) [change_point $rdata($bit) [list bits "expr {\$bits ^ $id_bits}"] $expected_d($bit)]
  if {$point($bit) eq ""} { utl::error FLW 988 "no point for the ID change of read data bit $bit" }
  record "change ID bit $bit: XOR2 on [[$point($bit) getInst] getName]/[[$point($bit) getMTerm] getName] (net [[$point($bit) getNet] getName])"
}

# STATUS bit 2: the flag under the STATUS decode, ORed where the read data is
# true, or masked where it is inverted
forget
set before [value [[$rdata(2) findITerm D] getNet]]
set expected_d(2) [expr {$before | ($read & $status_bits & $flag_bits)}]
set point(2) [change_point $rdata(2) [list bits "expr {\$bits | ($status_bits & $flag_bits)}"] $expected_d(2)]
set status_form or
if {$point(2) eq ""} {
  set point(2) [change_point $rdata(2) [list bits "expr {\$bits & ~($status_bits & $flag_bits)}"] $expected_d(2)]
  set status_form mask
}
if {$point(2) eq ""} { utl::error FLW 989 "no point for STATUS bit 2" }
record "change STATUS bit 2 ($status_form): [[$point(2) getInst] getName]/[[$point(2) getMTerm] getName] (net [[$point(2) getNet] getName])"

# the write strobe, found by its function
set write_net ""
foreach net [fanout_nets [list [q $req_sync] [q $ack_level] [q $cfg_up_sync] [q $hold_we]] 6] {
  if {[value $net] == $write} {
    set write_net [copy_near $net $flop 1]
    break
  }
}
if {$write_net eq ""} { utl::error FLW 990 "no net computes the register write strobe" }
set wdata_net [copy_near [q $wdata_2] $flop 1]
record "tap write strobe [$write_net getName], write data bit 2 [$wdata_net getName], decodes [$status_net getName] and [$id_net getName]"

# the synchronized clk_dsp reset, taken where a register of the port gets it
set reset_net [copy_near [[$ack_level findITerm RESET_B] getNet] $flop 1]
record "tap reset [$reset_net getName], [loads $reset_net] loads"
step "register port points"

# A new connection longer than 300 um is repeated by spare buffers at most
# 300 um apart, because no diode may be added: 870 um of bin_valid_q[4]
# into an a21o input broke the antenna rule (a ratio of 614 against 200).
# The groups in the bin update's column lie up to 257 um apart.
set ::span [expr {300 * $dbu}]
proc reach {net sink} {
  set target [$sink getInst]
  set here [driver_inst $net]
  set hops 0
  while {[distance $here $target] > $::span} {
    set best ""
    dict for {group cells} $::spare_cells {
      if {![free $group buf]} continue
      set candidate [dict get $cells buf]
      set left [distance $candidate $target]
      if {[distance $here $candidate] > $::span || $left >= [distance $here $target] - 50 * $::dbu} continue
      if {$best eq "" || $left < [lindex $best 0]} { set best [list $left $group] }
    }
    if {$best eq ""} { utl::error FLW 991 "no spare buffer from [$here getName] toward [$target getName]" }
    set buffer [take [lindex $best 1] buf]
    rewire [$buffer findITerm A] $net
    set net [new_net $buffer X]
    set here $buffer
    incr hops
  }
  rewire $sink $net
  if {$hops} {
    record "repeated toward [$target getName]/[[$sink getMTerm] getName] by $hops spare buffers"
  }
  return $hops
}

# clamp: valid and (overflow in I or in Q), joined on the way from the
# selects to bin_valid_q[4] and registered beside that register, so that
# each term travels once
foreach lane {I Q} {
  set positive [dict get $::selects $lane positive]
  set no_negative [dict get $::selects $lane no_negative]
  set lane_mux($lane) [nearest_spare mux [driver_inst $positive]]
  reach $positive [$lane_mux($lane) findITerm S]
  reach $no_negative [$lane_mux($lane) findITerm A0]
  set no_overflow($lane) [new_net $lane_mux($lane) X]
}
lassign [lsort -real -index 0 [list [list [distance $lane_mux(I) $bin_valid] I] [list [distance $lane_mux(Q) $bin_valid] Q]]] near far
set near [lindex $near 1]
set far [lindex $far 1]
set nand [nearest_spare nand $lane_mux($near)]
reach $no_overflow($far) [$nand findITerm A]
reach $no_overflow($near) [$nand findITerm B]
set overflow [new_net $nand Y]
set clamp_flop [nearest_spare ff $bin_valid]
set valid_net [copy_near [q $bin_valid] $clamp_flop 1]
record "tap valid [$valid_net getName], [loads $valid_net] loads"
set and [nearest_spare ao $clamp_flop]
reach $valid_net [$and findITerm A1]
reach $overflow [$and findITerm A2]
set clamp [new_net $and X]
rewire [$clamp_flop findITerm D] $clamp
set clamp_q [q $clamp_flop]
step "clamp register"

# flag: set by the clamp register, cleared by a write of 1 to STATUS bit 2
set mux [nearest_spare mux $flop]
reach $status_net [$mux findITerm S]
reach $wdata_net [$mux findITerm A1]
set clear_data [new_net $mux X]
set nand [nearest_spare nand $flop]
reach $write_net [$nand findITerm A]
rewire [$nand findITerm B] $clear_data
set keep [new_net $nand Y]
set next [nearest_spare ao $flop]
rewire [$next findITerm A1] [q $flop]
rewire [$next findITerm A2] $keep
set flag_d [new_net $next X]
rewire [$flop findITerm D] $flag_d
reach $reset_net [$flop findITerm RESET_B]
set hops [reach $clamp_q [$next findITerm B1]]
record "clamp to flag: [$clamp_flop getName] to [$flop getName], [format %.0f [expr {[distance $clamp_flop $flop] / $dbu}]] um, $hops spare buffers"

# ID bits: XOR2 under the ID decode
foreach bit {1 0} {
  set xor [nearest_spare xor [$point($bit) getInst]]
  set net [$point($bit) getNet]
  rewire [$xor findITerm A] $net
  reach $id_net [$xor findITerm B]
  rewire $point($bit) [new_net $xor X]
}

# STATUS bit 2
set gate [$point(2) getInst]
if {$status_form eq "or"} {
  set or [nearest_spare ao $gate]
  reach $status_net [$or findITerm A1]
  reach [q $flop] [$or findITerm A2]
  rewire [$or findITerm B1] [$point(2) getNet]
  rewire $point(2) [new_net $or X]
} else {
  set nand [nearest_spare nand $gate]
  reach $status_net [$nand findITerm A]
  reach [q $flop] [$nand findITerm B]
  set masked [new_net $nand Y]
  set and [nearest_spare ao $gate]
  rewire [$and findITerm A1] [$point(2) getNet]
  rewire [$and findITerm A2] $masked
  rewire $point(2) [new_net $and X]
}
step "rewire"

# the change checked by function on the rewired netlist
forget
set clamp_bits [value $clamp_q]
set checks [list \
  "clamp register D" [[$clamp_flop findITerm D] getNet] \
    [expr {[value [q $bin_valid]] & (([value [q $acc_i_sign]] ^ [value [q $acc_i_top]]) | ([value [q $acc_q_sign]] ^ [value [q $acc_q_top]]))}] \
  "flag D" $flag_d [expr {($clamp_bits | ($flag_bits & ~($write & $status_bits & [value [q $wdata_2]]))) & $::mask}]]
foreach bit {0 1 2} {
  lappend checks "read data bit $bit D" [[$rdata($bit) findITerm D] getNet] $expected_d($bit)
}
foreach {what net expected} $checks {
  if {[value $net] != $expected} { utl::error FLW 992 "$what computes the wrong function" }
  record "checked $what by function"
}

# each change must show on enough patterns for the checks to mean something
foreach {what bits} [list "ID read" [expr {$read & $id_bits}] "STATUS read with the flag set" \
    [expr {$read & $status_bits & $flag_bits}] "clear" [expr {$write & $status_bits}] \
    "clamp" [expr {[value [q $bin_valid]] & ([value [q $acc_i_sign]] ^ [value [q $acc_i_top]])}]] {
  set count 0
  foreach digit [split [format %llb $bits] ""] { incr count $digit }
  if {$count < 64} { utl::error FLW 995 "$what shows on $count patterns only" }
  record "$what shows on $count of $::patterns patterns"
}
step "check by function"

set used [lsort $::taken]
record "spares used: [llength $used]: [join $used {, }]"
set out [open $::env(RESULTS_DIR)/eco1_spares_used.txt w]
puts $out [join $used " "]
close $out

# routing of the touched nets only: their wires are destroyed and the
# router's incremental run rebuilds them. No diode and no fill change.
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set names [lsort [dict keys $::touched]]
record "nets touched: [llength $names]: [join $names {, }]"
set out [open $::env(RESULTS_DIR)/eco1_nets.txt w]
puts $out [join $names "\n"]
close $out
global_route -end_incremental
step "incremental global route"

# the new paths on the global route's estimate
estimate_parasitics -global_routing
set endpoints [list "clamp register" [$clamp_flop getName]/D "flag" [$flop getName]/D \
  "read data bit 0" [$rdata(0) getName]/D "read data bit 1" [$rdata(1) getName]/D \
  "read data bit 2" [$rdata(2) getName]/D]
set out [open $::env(RESULTS_DIR)/eco1_endpoints.txt w]
foreach {what pin} $endpoints {
  puts $out "$pin $what"
}
close $out
foreach {what pin} $endpoints {
  foreach delay {max min} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
    record [format "estimate %-16s %s %s slack %.3f ns" $what $pin $delay [get_property [lindex $ends 0] slack]]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -droute_end_iter 64 -verbose 1
step "detailed route"

set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
set own 0
foreach name $names {
  if {[$block findNet $name] ne "NULL"} { incr own [check_antennas -net $name] }
}
record "$violations antenna violations after the change, $own of them on touched nets, no diode added"
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
step "antenna check and write"
puts "ECO1 DONE"
