Clean runs: make signoff from a clean checkout
==============================================

Each clean run is ``make signoff NUM_CORES=8`` in a fresh clone of the
repository with an empty build folder. Up to clean-3 no lock folder stood
beside the clone, so sign-off's lock check had nothing to compare (N/A). From
clean-4 on the locked limits were copied beside each clone by hand. Sign-off
ran on the ECO's GDS in both modes at every corner.

Clean-1
-------

``make signoff NUM_CORES=8`` on a clean checkout of commit ca4ed31 (build
folder empty): synthesis, floorplan, placement, clock tree, global and
detailed routing, the final database and GDS, the ECO stage on sign-off's
own extraction, the whole sign-off run on the ECO's GDS and the project's own
checks. It ran end to end in 93 minutes (the detailed router 18 minutes, the
sign-off run 27 minutes, its DRC 1,593 s). The checkout had no lock folder
beside it, so sign-off's lock check had nothing to compare (N/A).

=================================  ==========================================
Stage                              Figure
=================================  ==========================================
After the tree (flow, slow)        setup -0.000 ns, hold +0.030 ns,
                                   1,040 hold buffers
Global route                       0 overflow
Detailed route                     0 violations, 23 antenna nets
ECO (sign-off's SPEF)              setup -0.502 ns and hold -0.258 ns before,
                                   193 cells added, 2 antenna rounds
Standard cells after the ECO       51,378 cells, 804,792 um2
=================================  ==========================================

Sign-off (whole run on the ECO's GDS), its own lines:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 98 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst u_ref_bank1.u_macro/B_ADDR[7] 0.7908 ns (at most 0.5952), u_acc_bank0.u_macro/A_DIN[47] 0.7807 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer.issue_row1[7]$_DFF_PN0_/Q 369.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst u_acc_bank0.u_macro/A_DIN[47] 0.4928 ns (at most 0.476)
           fail port_buffers: 107 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[10], cfg_addr[11], cfg_addr[12], cfg_addr[13] and 102 more
   OPEN  slack        38 of 39 items passed, 100 s
           fail setup/func/slow_1p08V_125C: -0.39135 ns (at least 0), u_lane1.u_cmul.p_re[1]$_DFF_P_/Q to u_lane1.add_v_q[34]$_DFF_P_/D; 5 of 10888 endpoints miss, by 1.019 ns in all
   FAIL  clocks       16 of 17 items passed, 281 s
           fail pending/*: nothing fails under the pending row alc:clocks: remove the row
   PASS  lvs          12 of 12 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1593 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL alc (not signed off): 25 passed; failed: clocks; open: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The shift-mode lines repeat the func ones. The project's checks: four-state
and scan shift passed, the floorplan check passed, and the slice check
failed with 12 read registers of lane 0 up to 15.12 um out of their slices.
Clock arrivals after routing (slow): registers 2.600 ns mean, spread 0.510
ns; SRAM clock pins 0.14 to 0.49 ns after their read registers.

Diagnosis
---------

- Port buffers. The flow buffers the ports in its hook ahead of global
  placement, and the placement stage then runs ``remove_buffers`` ahead of
  timing-driven placement, which took all 625 port buffers out again (its
  log: "Inserted 554 input buffers", "Inserted 71 output buffers", then
  "Removed 624 buffers"). The ports that kept a buffer got one from later
  repair by chance.
- SRAM data input slew. OpenSTA reads the kit's 0.5952 ns limit (a check of
  eco-3's database listed the same pins), but repair worked on placement
  estimates, and routed wires of 200 to 400 um from a single gate to two
  banks came out over it.
- SRAM clocks late. The tree builder puts the 12 SRAM clock pins and the six
  clock gates on one macro tree and balances it against the registers with
  chains of delay buffers (83 in route-3, up to 16 on one SRAM branch),
  which brings the SRAM pins in at or after their read registers. The plan
  clocks them early.
- Slices. The legalization inside antenna repair at global routing moves
  read registers out of their one-row slices once the slice regions are
  gone.
- Clock slew (route-3's clocks item): two registers hung straight on an
  upper-level net of the gated bin-update tree that spans several hundred
  microns.

Changes (commit f005127)
------------------------

- ``flow/global_place_pre.tcl`` holds the new port buffers with dont_touch
  through global placement (``remove_buffers`` then removed 0);
  ``flow/port_buffers.tcl`` buffers any port left bare, after timing repair
  at the tree and again in the ECO.
- ``flow/clock_tree_edits.tcl``: delay buffers whose fan-out reaches only SRAM
  clock pins are taken out until each SRAM clock pin arrives about 0.5 ns
  before the mean of the registers; a register on an upper-level clock net
  that spans over 200 um gets a buffer of its own.
- ``repair_design`` with 20% slew and capacitance margins after the tree and
  in the ECO.
- Slice registers are locked through antenna repair at global routing.

Route-4
-------

The changed stages from the clock tree on, run on clean-1's placement (6
threads; the placement hook's change was not in it, so 624 ports were
buffered at the tree instead). Figures from the flow's reports:

=================================  ==========================================
Stage                              Figure
=================================  ==========================================
After the tree (flow, slow)        setup +0.065 ns, hold +0.042 ns,
                                   758 hold buffers; 34 delay buffers taken
                                   off the SRAM branches, 35 registers given
                                   a buffer of their own
Global route                       0 overflow
Detailed route                     0 violations, 36 antenna nets
Final (flow's extraction)          setup +0.08 ns
Clock after routing (slow)         registers 2.611 ns mean, spread 0.385 ns;
                                   SRAM clock pins 0.27 to 0.56 ns before
                                   their read registers
Slice check after routing          1,112 of 1,112 inside
=================================  ==========================================

Clean-2
-------

``make signoff`` on a clean checkout of commit f005127 (the changes above),
87 minutes. The stages from synthesis to the final database gave:

=================================  ==========================================
Stage                              Figure
=================================  ==========================================
Placement                          625 port buffers held, ``remove_buffers``
                                   removed 0
After the tree (flow, slow)        setup +0.051 ns, hold +0.036 ns, 782 hold
                                   buffers; 33 delay buffers taken off the
                                   SRAM branches, 44 registers given a
                                   buffer of their own, 0 bare ports
Global route                       0 overflow
Detailed route                     0 violations in 19.5 minutes, 30 antenna
                                   nets
ECO (sign-off's SPEF)              setup -0.592 ns and hold -0.073 ns before
Clock after routing (slow)         registers 2.630 ns mean, spread 0.495 ns;
                                   SRAM clock pins 0.28 to 0.58 ns before
                                   their read registers
=================================  ==========================================

Its sign-off run: antenna, clocks, port buffers, DRC (1,421 s) and LVS met;
setup -0.055765 ns on 3 endpoints (u_lane1.u_cmul.p_re[2] to
u_lane1.add_v_q[32]), 2 SRAM inputs over the slew limit
(u_ref_bank0 B_DIN[20] 0.6866 ns, u_corr_bank1 A_WEN 0.6141 ns); the
project's checks all passed (four-state, scan shift through 5,236 flops in 8
chains, floorplan, 1,112 of 1,112 registers in their slices).

Diagnosis: the ECO's repair resized cells and swapped pins on the failing
path, and each changed net lost its extracted parasitics and fell back to
the wire-load model, which has no wire here (EST-0027 in its log). Route-4's
ECO read +0.055 ns after repair on a path that a sign-off run then put at
-0.441 ns. And ``repair_design`` judges a long net by its own wire model: it
put a 203 um net from a sg13g2_buf_1 to an SRAM address pin at 0.408 ns where
the extraction gives 0.656 ns. Commit 62cea87 gave the ECO placement as the
source of estimates for changed nets (``est::set_parasitics_src``) and a
sg13g2_buf_4 at the driver of any SRAM input over 85% of its limit on the
extracted net.

Clean-2b: the ECO stage and sign-off again on clean-2's flow folder at
commit 62cea87 (``make signoff-checks``: every stage up to the final
database reported unchanged inputs). The ECO buffered one SRAM input, added
48 cells and ended repair at +0.054 ns. Sign-off: 27 checks passed, electrical
met; setup -0.018802 ns on 1 endpoint (u_lane1.u_cmul.p_re[2] to
u_lane1.add_v_q[32]), hold +0.020561 ns. Commit 3f52576 raised the ECO's setup
margin from the flow's 0.05 ns to 0.15 ns.

Clean-3
-------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 62cea87, started at 19:54. Its checkout was brought to commit 3f52576
(the ECO's setup margin of 0.15 ns, a change to ``flow/eco.tcl`` alone) while
detailed routing ran, so that its ECO stage ran from 3f52576. Synthesis to the
final database gave the same figures as clean-2, and the same clock report
to the last digit.

- First ECO round: setup -0.592 ns and hold -0.073 ns before (sign-off's
  SPEF), one SRAM input buffered for slew, 52 cells added, 166 nets
  rerouted, repair ended at +0.157 ns, one round of antenna repair. Its
  sign-off run passed every check up to LVS except setup: -0.006329 ns on 1
  endpoint (u_lane1.u_cmul.p_re[2] to u_lane1.add_v_q[32]). That run was
  stopped during its DRC.
- Commit 8a0ef71 added a second round of the same ECO on the first round's
  result, with sign-off's extraction of it (``make eco2``), and made it the
  block that sign-off judges. ``make signoff-checks`` on clean-3's flow
  folder at 8a0ef71 reported every stage up to the first ECO round
  unchanged and ran the second round: setup -0.007 ns before, 8 cells
  added, 23 nets rerouted, repair ended at +0.150 ns, no antenna to repair.
  The round and the sign-off run took 34 minutes.

Its whole sign-off run (``runs/signoff_clean3.txt``): **SIGNOFF PASS**, 28
checks passed; not applicable: lock (no lock folder beside that checkout;
the lock check passes in the project's checkout), frozen, rebuilt, levels,
faults, and record (``--record`` wrote ``runs/signoff.csv``). The project's
checks in the same target all passed: four-state on the final netlist and
the RTL, scan shift through 5,236 flops in 8 chains, the floorplan check,
and 1,112 of 1,112 registers in their slices.

=================================  ==========================================
Figure (sign-off run)              Value
=================================  ==========================================
Setup, func, slow                  +0.037485 ns
Hold, worst (fast)                 +0.020643 ns
Clock latency, skew (clk_dsp)      2.566 ns, 0.468 ns
Port skew                          0.272 ns
Clock slew, typical                55.8 ps
Placed cells, cell area            51,676, 803,159 um2 (64.9% with macros)
Wire length                        2.46 m
Power (workload)                   83.4 mW
IR drop                            0.15%
DRC                                0 (1,328 s)
=================================  ==========================================

Because the first ECO round was not judged by a whole run, ``make signoff``
from a clean checkout of 8a0ef71 in one piece has not been run; the stage
stamps show that its stages up to the first ECO round have the same inputs
as clean-3's.

Clean-4, clean-5 and clean-6
----------------------------

Three whole runs started within 33 minutes of each other, each ``make
signoff NUM_CORES=8`` on a clean checkout of one commit with the locked limits
beside it.

- Clean-4, commit 1192c13: the frozen outline drawn by
  ``flow/floorplan.py``, the clock-tree edits finding the tree's cells by
  their clock nets, the final stage timed on sign-off's extraction, the
  platform RC.
- Clean-5, commit 174056e: clean-4 with the fitted per-corner RC of
  ``flow/set_rc.tcl`` in every stage, and dummy loads of the tree no longer
  taken for clock buffers by the far-register edit.
- Clean-6, commit 05b243d: clean-5 with timing repair at global route and
  the hand-off views built by ``make signoff``.

=================================  ==============  ==============  ==============
Stage or figure                    clean-4         clean-5         clean-6
=================================  ==============  ==============  ==============
Starting utilization               55.98%          55.98%          55.98%
After the tree (flow, slow)        +0.051 ns       +0.055 ns       +0.055 ns
Hold buffers at the tree           782             571             571
SRAM branch buffers taken off      33              34              34
Registers given a tap buffer       44              31              31
Global route, func, slow setup     -0.648 ns       -0.562 ns       +0.031 ns
Global route overflow              0               0               0
Routed, sign-off's extraction      -0.576 ns       -0.226 ns       +0.279 ns
Clock spread after routing (slow)  0.501 ns        0.356 ns        0.360 ns
ECO cells added, two rounds        54 + 7          21 + 0          18 + 1
Setup, whole sign-off run          +0.060938 ns    +0.157203 ns    +0.278206 ns
Hold, whole sign-off run (fast)    +0.016256 ns    +0.023438 ns    +0.030631 ns
Placed cells                       51,672          51,578          51,661
Cell area                          803,186 um2     801,671 um2     803,133 um2
Power (workload)                   83.37 mW        83.06 mW        83.12 mW
clk_dsp latency, skew (sign-off)   2.557, 0.472    2.515, 0.346    2.518, 0.340
Time, end to end                   96 min          96 min          111 min
Verdict                            SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL
=================================  ==============  ==============  ==============

Clock spread after routing is the flow's clock report on its own extraction
(slow corner), the latency and skew sign-off's. Clean-4 and clean-5 passed
every check, with lock, goals and record applicable and 30 checks passed,
and the project's checks passed in both. Rebuilt, frozen, levels and faults
were not applicable. Clean-4 reproduced clean-3's figures up to global route
to the last digit, so the new edits change nothing there but one SRAM branch.

Clean-6 met every timing, layout and electrical check, but failed two.
Record failed because its setup slack of +0.278 ns lay more than 2% of the
period from clean-3's +0.037 ns in ``runs/signoff.csv``. The hand-off check
failed because the written SDC, one file for all corners, put each port
budget on the register nearest the mean arrival over all three corners,
while sign-off takes the register of each corner. Port paths then read up to
6.9 ps apart. Commit d3d353f writes one SDC per mode and corner, which gives
every worst slack exactly, renews ``runs/signoff.csv`` from clean-6's block
(``signoff run --only ... --record`` on its second ECO round) and commits
clean-6's LEF and Liberty. Clean-7 is the whole run of that commit.


Findings on the landed flow
---------------------------

- F1, clock-tree cells by name. ``flow/clock_tree_edits.tcl`` and
  ``flow/cts_post.tcl`` now take a cell for part of the tree when its input
  and output are on clock nets (a dummy load when its output is open), and
  no longer read ``delaybuf_*`` or ``clkbuf_*``. On clean-3's placement the
  new edit took 33 buffers off the SRAM branches as before, and the tree
  stage ended with the same slacks (+0.051 ns setup, +0.036 and +0.030 ns
  hold). The stage stops when an SRAM clock pin stays more than 0.1 ns behind
  its target (FLW-0986) or a register stays on a long upper net (FLW-0987).
  Asked for SRAM pins 1.5 ns ahead of the mean on clean-3's tree, which the
  branches cannot give, it stopped: "[ERROR FLW-0986] 9 SRAM clock pins arrive
  more than 0.1 ns after their target of 1.367 ns".
- F2, clock spread. The plan describes the tree (Plan, section Clock tree).
  Two local causes were fixed, the placement estimate of the clock wires,
  which the fitted RC replaced, and dummy loads taken for clock buffers,
  which had given 13 registers on leaf nets one level more. The clk_dsp
  spread fell from 0.492 to 0.357 ns at slow and from 0.200 to 0.174 ns at
  fast (clean-3 against clean-6, sign-off's extraction, late arrivals). Three
  long fifth-level nets remain, with their registers 0.07 to 0.14 ns late
  against their branch. Moving their drivers was not tried, since each edit
  of the tree needs a whole run to judge.
- F3, cell count. ``flow/cell_classes.tcl`` sorts every placed cell into a
  class, and ``make signoff-checks`` runs it on the signed block. The plan
  has the table and the recoveries (Plan, section Cell count). It stops on a
  cell that fits no class: with a ``sg13g2_sighold`` and an unnamed buffer
  added to a copy of clean-3's block it printed "[ERROR FLW-0990] 2 cells fit
  no class" and exited with 1.
- F4, one run of one commit. The README and the run table quote clean-7, a
  whole ``make signoff`` of commit d3d353f.
- The frozen outline. ``flow/floorplan.py`` draws the die and core of the
  limits and reported 55.98% starting utilization for the netlist in every
  run. Given the synthesis report of a netlist with 1,000 more flip-flops
  (chip area 1,322,719 in place of 1,273,719 um2) it stopped: "starting
  utilization 58.20% lies outside 56% +- 1% in the frozen outline".

Clean-7
-------

``make signoff NUM_CORES=8`` on a clean checkout of commit d3d353f, with the
locked limits beside it, in one piece from 00:38 to 02:18 UTC. Every stage
gave the same figures as clean-6 to the last digit, and the sign-off run the
same figures as clean-6's block but for the RTL simulation's time.

=================  ==========  ================================================
Stage              Minutes     Figure
=================  ==========  ================================================
Synthesis          0.9         47,497 cells
Floorplan          0.4         starting utilization 55.98% in the frozen outline
Placement          10.0        48,839 cells, own checks passed
Clock tree         4.0         +0.055 ns setup, +0.030 ns hold (flow, slow and
                               fast), 34 SRAM branch buffers off, 31 tap buffers
Global route       5.3         repair to +0.031 ns (func, slow), 0 overflow
Detailed route     17.2        0 violations
Final              7.2         +0.279 ns setup, +0.003 ns hold at sign-off's
                               extraction
ECO, round 1       12.6        18 cells added, 44 nets rerouted
ECO, round 2       8.8         1 cell added, 2 nets rerouted
Sign-off           33.2        hand-off views, written SDC within 0.0 ps,
                               SIGNOFF PASS, own checks passed
Total              99.7
=================  ==========  ================================================

Its sign-off lines are in ``signoff_clean7.txt``: **SIGNOFF PASS**, 31
checks passed, lock, rebuilt, goals (the die-area goal at 2,266,694 against
2,266,700 um2) and record among them, frozen, levels and faults not
applicable. The project's checks in the same target all passed: four-state on
the RTL and on the final netlist, scan shift through 5,236 flip-flops in 8
chains, the floorplan and scan targets, the slice check after detailed
placement and after routing (1,112 of 1,112), and the cell classes.
``timing_clean7.txt`` holds the worst paths of each mode and corner, the
flow's clock report and the port report.

=================================  ==========================================
Figure (sign-off run)              Value
=================================  ==========================================
Setup, func, slow                  +0.278206 ns
Hold, func, fast                   +0.030631 ns
Clock latency, skew (clk_dsp)      2.518 ns, 0.340 ns
Port skew                          0.134 ns
Clock slew, typical                53.7 ps
Placed cells, cell area            51,661, 803,133 um2
Wire length                        2.45 m
Power (workload)                   83.1 mW
IR drop                            VDD 0.090%, VSS 0.147%
DRC, LVS                           0 markers, matched
=================================  ==========================================
