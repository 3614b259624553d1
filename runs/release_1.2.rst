Release 1.2 runs
================

Release 1.2 keeps the RTL, the outline, the pins and the macro placement of
releases 1.0 and 1.1 and adds spare cells, a buffered ``clk_dsp`` entry and
a hold margin (Plan, sections Spare cells and Clock tree). These are the
runs that decided something, in order.

Hold at sign-off in release 1.1
-------------------------------

The second ECO round of rec11 repaired hold to +0.030 ns on sign-off's
extraction of the first round, and sign-off then read +0.001 ns on the
routed result. Release 1.1's databases (clean-8) were timed again in
OpenSTA, one corner a session, with each round's parasitics.

=========================================================  ===========
Fast corner, func mode                                     Worst hold
=========================================================  ===========
first round's database and SPEF, flow's written SDC        +0.030 ns
the same, port budgets from sign-off's reference register  +0.001 ns
second round's database, sign-off's SPEF, flow's SDC       +0.030 ns
the same, sign-off's reference register                    +0.001 ns
sign-off                                                   +0.001 ns
=========================================================  ===========

The routing of the second round moved nothing that mattered: it rerouted 17
clock nets, whose arrivals moved by at most 4.5 ps. The 29 ps lay in the
port budgets. Both the flow and sign-off count an input's budget from the
register nearest the mean clock arrival (``at_mean_arrival``). The flow read
its constraints once, ahead of the tree plan, and took
``u_bin_update.step_shift_q[40]``, which the plan then put behind a buffer,
so that it arrived 0.052 ns after the mean at fast. Every later stage
carried that register in its written SDC. Sign-off picks again on the final
layout (``u_lane1.op_u_q[22]``, on the mean). On ``obs_data[229]`` the early
launch fell from 0.666 to 0.617 ns, the rest of the path being equal, so
the port paths that the ECO saw at +0.050 ns came to +0.001 ns. The ECO's
own report of the first round (``6_eco_timing_fast.txt``) had already shown
-0.009 ns, since it read its constraints before the parasitics.

The constraints are now read after the tree plan at the tree stage, and
after the parasitics in the ECO and in the timing reports. In an ECO session
on release 1.1's first round with the reference picked on its extraction,
hold repair at a margin of 0.03 ns added 11 delay cells, 0.04 ns about 60
and 0.05 ns 142. The ECO takes 0.04 ns.

Tree stage trials
-----------------

Each trial ran the tree stage of the first build in the working build
folder on the same placed database (``make do-cts``), and the clock report
read the arrivals at slow under the placement estimate.

=====  ================================================================  ==========  ==========  =========
Trial  Tree plan                                                         Register    Setup, ns   Hold, ns
                                                                         spread, ns
=====  ================================================================  ==========  ==========  =========
cts-1  entry of four ``sg13g2_buf_16``, gate trunk and taps repeatered   0.377       +0.072      +0.029
       every 400 um, trunk on the top net
cts-3  cts-1 with the trunk one entry stage up and late gates tapped     0.222       +0.072      +0.028
       on the entry
=====  ================================================================  ==========  ==========  =========

In cts-1 the ``u_tap_out`` gate, 690 um from the trunk buffer, sat behind a
repeater, and its 774 registers arrived 0.13 ns after the register mean at
slow. The plan could move only early gates. In cts-3 the trunk takes the
entry net one stage above the top, the tap output gate takes a tap buffer
of its own beside the entry's third buffer, and the bin update gate one
beside its second. The branch means then lay between 1.656 and 1.763 ns at
slow and between 0.668 and 0.714 ns at fast, and the register spread fell
from 0.331 ns in release 1.1 to 0.222 ns. The SRAM pins arrived from 0.11 ns
before to 0.08 ns after their targets.

Build-3, the first build (commit 43c43d8 in the working build folder)
---------------------------------------------------------------------

Placement, then the tree stage trials above, then global routing, detailed
routing, the final stage and both ECO rounds stage by stage at
``NUM_CORES=6``, on an earlier draft of the ``clk_cfg`` spare choice. Its
placement stage passed the spare check (969 cells, farthest register
142.8 um) and the scan check (5,307 flip-flops then, all in chains). Global
routing had no overflow, with setup -0.001 ns and hold +0.033 ns at its
estimate. After routing, sign-off's extraction read setup +0.332 ns and hold
+0.014 ns, and the two ECO rounds added 61 and 6 cells, ending at hold
+0.040 ns before routing their cells. Its second ECO round's database served
the first trial of the spare change (below).

Rec12, the record run (commit 43c43d8)
--------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 43c43d8, with the locked limits beside the clone. The placement stage
placed 70 spare groups with four ``clk_cfg`` flip-flops and passed its spare
check. The tree stage built a four-buffer entry over 898 um and gave a
register spread of 0.225 ns at slow, setup +0.084 ns and hold +0.030 ns.
Global routing had no overflow (setup +0.043 ns, hold +0.031 ns). On
sign-off's extraction of the routed block, setup was +0.045 ns and hold
+0.009 ns. The first ECO round added 67 cells and left setup +0.297 ns and
hold +0.040 ns before routing them, and the second added 12 on sign-off's
extraction of the first, again to hold +0.040 ns.

The sign-off run passed 29 checks and failed on rebuilt alone, since the
committed views were release 1.1's (``signoff_rec12.txt``). It wrote
``runs/signoff.csv``. The hand-off views were built and the LEF's pins
matched release 1.0's (``LEF PINS MATCH``). The LEF differs from release
1.1's only in its obstructions, which now reach 0.425 um lower. Of the own
checks, the spare check failed on ``spare_52_ff``, which stands first in
chain 3: the ECO had put a hold delay cell between port ``scan_in[3]`` and
its scan-in buffer, and the check accepted only a buffer driven by the port
itself. The check now follows the scan-in and scan-out buffers through
buffers and delay cells to their ports, and passes on rec12's database. The
other own checks passed, and the targets check gave hold +0.032 ns at fast
in both modes, skew 0.238 ns and 45,234 placed cells besides the spares.

========================  ==============  ==============
Figure                    1.1 (rec11)     1.2 (rec12)
========================  ==============  ==============
Setup slack               +0.263 ns       +0.288 ns
Hold slack                +0.001 ns       +0.032 ns
Power                     70.2 mW         71.6 mW
Clock network power       12.9 mW         13.7 mW
Placed cells              45,110          46,203
Spares and their ties     none            969
clk_dsp tree cells        894             931
Insertion delay, slow     1.506 ns        1.607 ns
Skew, slow                0.292 ns        0.238 ns
Static IR drop, VSS       0.182%          0.147%
========================  ==============  ==============

The views, the record and the spare check's fix were committed in 4eddbc8.

Spare trial
-----------

``make spare-trial NUM_CORES=6`` on a copy of rec12's second ECO round, the
database that clean-9 rebuilds and sign-off judges (``spare_trial.txt``).
The script took the spare group nearest a register of the register port,
group 39, wired its NAND2 to that register's output
(``u_regs.tap_shift_q[0]``) and to the nearest logic net at the fanout limit
(``_35110_``, 8 sinks), and wired the NAND2's output to the group's
flip-flop's ``D``. The net at the limit first had one of its loads moved
behind the group's ``sg13g2_buf_4``, which then fed the NAND2. Every spare
it took was released from ``dont_touch`` first. No cell was added, moved or
resized.

===========================================  ==========  =========================================
Step                                         Time        What it needed
===========================================  ==========  =========================================
choose the group, the register and the net   1.8 s       a logic net of 8 sinks within 150 um
rewire, with the split of the full net       1.5 s       the group's buffer, released spares
incremental global route                     0.0 s       wires of the 6 touched nets destroyed
detailed route                               325.5 s     3 passes with 31, 25, 27 violations, then 0
antenna check and write                      4.0 s       no diode, since a diode is a base-layer cell
final report and GDS                         2 to 3 min  the flow's own stage
sign-off, seven checks                       17 min      DRC the longest (1,036 s)
===========================================  ==========  =========================================

The new paths had 4.47 ns of setup slack at slow and 0.28 ns of hold slack
at fast on the global route's estimate. Sign-off passed frozen (base
layers, pins and outline unchanged, 16 nets rerouted: the 6 touched and 10
that the router moved), routing, antenna, electrical, slack (setup
+0.288 ns, hold +0.032 ns), DRC and LVS. The whole target took 24 minutes.
On the trial's database the spare check passed with the three spares it
took named in ``SPARE_USED``, noting the spare tie left without loads, and
without them failed on exactly those three and the tie. The cell classes
kept the tie in its class.

An earlier trial on build-3's second ECO round found no register output at
the limit within 150 um, so the split was not tried there, and the target
stopped after the routing on an edit of its script made while it ran. The
choice was then widened to any logic net at the limit.

Clean-9, the release run (commit 4eddbc8)
-----------------------------------------

``make signoff NUM_CORES=8`` on a clean checkout of commit 4eddbc8, the
commit of release 1.2, with the locked limits beside the clone, in one piece
in 84 minutes. Sign-off gave SIGNOFF PASS with 31 checks passed, lock,
rebuilt, goals and record among them, and frozen, levels and faults not
applicable. Every own check passed, the spare check and the targets check
among them (``signoff_clean9.txt``). Its sign-off figures equal rec12's to
the last digit, but for the wall time of the RTL simulation, since the flow
repeats exactly at 8 threads, and ``runs/signoff.csv`` stays as rec12 wrote
it.

Release run
-----------

``signoff run signoff/alc.toml --release`` on clean-9's database (second ECO
round), in clean-9's checkout of 4eddbc8 with the locked limits beside it,
gave SIGNOFF PASS with 31 checks passed and nothing open, the record within
its bounds (``release_1.2.txt``). As for every release of over 10,000 cells,
the command left out the kit's extra DRC rules, which clean-9's whole run
included.
