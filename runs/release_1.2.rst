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
