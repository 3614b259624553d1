Release 1.1 runs
================

Release 1.1 keeps the RTL, the outline, the pins and the macro placement of
release 1.0 and rebuilds the clock tree, the tie cells, the scan-enable tree
and the decoupling (Plan, sections Cell count and Clock tree). These are the
runs that decided something, in order.

Tree trials on release 1.0's placement
--------------------------------------

Each trial ran the tree builder on clean-7's placed database (``3_place.odb``)
in a scratch session, legalized, and read the arrivals at the slow corner
under the placement estimate with the fitted RC. The clock power is
OpenSTA's ``report_power`` at the slow corner with its default activity, so
it compares trials and is not sign-off's figure. Cells count every cell of
both clock trees, 19 of them on ``clk_cfg``.

=====  ========================================================  ======  ==========  =======  ========  ======  ==========
Trial  Builder settings                                          Cells   Dummy       Delay    Mean      Spread  Clock
                                                                         loads       buffers  (ns)      (ns)    power (mW)
=====  ========================================================  ======  ==========  =======  ========  ======  ==========
A      release 1.0: 100 um spacing, clusters of 8 within 60 um,  1,620   356         89       2.743     0.436   not read
       ``sg13g2_buf_16`` throughout
B      A without dummy loads                                     1,264   0           89       2.739     0.436   25.5
E      B at 200 um spacing                                       1,168   0           75       2.362     0.467   23.9
H      B with ``sg13g2_buf_4`` leaves                            1,272   0           97       2.912     0.611   16.8
I      B with ``sg13g2_buf_8`` leaves                            1,266   0           91       2.771     0.441   19.7
K      I at 300 um spacing                                       1,107   0           66       2.166     0.454   17.2
L      I at 200 um spacing, clusters within 100 um               1,031   0           77       2.383     0.384   16.4
L2     I at 300 um spacing, clusters within 100 um               993     0           67       2.170     0.450   15.9
J2     L2 without latency balancing                              919     0           0        2.139     1.416   14.2
T1     J2 with the tree plan                                     952     0           0        1.773     0.284   14.8
T3     T1 at 400 um spacing, clusters within 150 um              900     0           0        1.761     0.309   14.3
=====  ========================================================  ======  ==========  =======  ========  ======  ==========

Dummy loads changed nothing that the trial measured (A and B). Leaves of
``sg13g2_buf_8`` keep the spread of ``sg13g2_buf_16`` leaves and cut the
clock power by a quarter, while ``sg13g2_buf_4`` leaves spread the arrivals
by 0.61 ns. Without the builder's latency balancing (J2) the ungated registers
arrived at 1.32 ns and the gated ones at 1.99 to 2.44 ns, since each gate sat
at the bottom of the tree. The plan then hangs the gates on a trunk of their
own, delays the register tree by whole stages at its root, and taps the
capture gates and the SRAMs from those stages (T1). T3 is the setting of the
flow, since it keeps ``clk_dsp`` within 900 cells for 0.025 ns more spread.
The ``-delay_buffer_derate 0`` and ``-balance_levels`` options changed
nothing here.

Tie trial
---------

On clean-7's database after global placement, ties shared by at most 8 pins
of one kind: a span of 40 um (half perimeter) gave 1,589 ties, 80 um gave
979, and 120 um gave 875, against a bound of 785. The flow takes 80 um.
``repair_tie_fanout -max_fanout 8 -separation 20`` on the same database, with
all loads of each polarity first joined on one tie, gave one tie for each of
the 6,199 pins.

First build (commit b12f9c6)
----------------------------

In the working build folder, stage by stage. The tree stage gave a register
spread of 0.289 ns at slow and 0.163 ns at fast, 979 ties, and after the tree
setup +0.067 ns and hold +0.030 ns. Global routing had no overflow. Detailed
routing stopped before it began: ``filler_placement`` had put 81,065 fill
cells over the 15,986 decaps, and detailed placement found 17,685 overlaps
(finding C1 of the review of the plan, Design review). The review's other
findings went into the second build.

Second build (commit c6ed3d2)
-----------------------------

The tree stage put every SRAM pin from 0.10 ns before to 0.07 ns after its
target and the branch means between 1.685 and 1.804 ns. The taps had left
the ungated registers 0.068 ns late, so the last register stage was taken
out. The register spread came to 0.331 ns at slow and 0.167 ns at fast, of
which one register (``u_peak.key_q[0][76]``, 1.550 ns, on a three-load net of
the builder) and the 72 registers of two ``bin_clk`` leaves (1.85 to 1.88 ns)
make the ends. Global routing had no overflow, with setup +0.013 ns and hold
+0.022 ns at its estimate. Insertion of 500 pF of decap gave 16,025 cells,
and fill then placed 65,523 cells without overlap.

Rec11, the record run (commit c6ed3d2)
--------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit c6ed3d2, with the locked limits beside the clone, in 92 minutes. Its
stages gave the same tree-stage and global-route figures as build-2. The
second ECO round added 3 cells on sign-off's extraction of the first, with
setup +0.259 ns and hold +0.030 ns before routing them. The hand-off views
were built, and ``flow/handoff/check_lef_pins.py`` found the LEF's pins equal
to release 1.0's (``LEF PINS MATCH``); the LEF came out byte for byte equal
to release 1.0's.

The sign-off run passed 29 checks and failed on rebuilt alone, whose three
Liberty files were still release 1.0's in the checkout (``signoff_rec11.txt``).
It wrote ``runs/signoff.csv``. The project's own checks all passed: four-state
on the RTL and the final netlist, scan shift through 5,236 flip-flops in 8
chains, the floorplan and scan targets, 1,112 of 1,112 sliced registers in
place, and the cell classes.

========================  ==============  ==============
Figure                    1.0 (clean-7)   1.1 (rec11)
========================  ==============  ==============
Setup slack               +0.278 ns       +0.263 ns
Hold slack                +0.031 ns       +0.001 ns
Power                     83.1 mW         70.2 mW
Clock network power       25.1 mW         12.9 mW
Placed cells              51,661          45,110
clk_dsp tree cells        1,604           894
Insertion delay, slow     2.518 ns        1.506 ns
Skew, slow                0.340 ns        0.292 ns
Static IR drop, VSS       0.147%          0.182%
========================  ==============  ==============

The worst hold path runs from ``obs_data[229]`` into
``u_capture.g_stream[0].data_q[229]`` at the fast corner. Its budget counts
from ``u_lane1.op_u_q[22]`` at 0.617 ns, and the capture register is clocked
at 0.758 ns, behind the capture gate's tap buffer. The worst VSS drop lies at
the SRAM root buffers beside the register stages.

The views and the record were committed in 875c272, which is the commit of
release 1.1.

Clean-8, the release run (commit 875c272)
-----------------------------------------

``make signoff NUM_CORES=8`` on a clean checkout of commit 875c272, the
commit of release 1.1, with the locked limits beside the clone, in one piece
in 87 minutes. Sign-off gave SIGNOFF PASS with 31 checks passed, lock,
rebuilt, goals and record among them, and frozen, levels and faults not
applicable. Every own check passed (``signoff_clean8.txt``). Its figures and
``runs/signoff.csv`` equal rec11's to the last digit, since the flow repeats
exactly at 8 threads.

Release run
-----------

``signoff run signoff/alc.toml --release`` on clean-8's database (second ECO
round), in clean-8's checkout of 875c272 with the locked limits beside it,
gave SIGNOFF PASS with 31 checks passed and nothing open, the record within
its bounds (``release_1.1.txt``). As for every release of over 10,000 cells,
the command left out the kit's extra DRC rules, which clean-8's whole run
included.
