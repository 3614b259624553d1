Release notes
=============

These notes give each release of the block ``alc``, newest first: its
commit, how it was built and signed off, its figures and its known
weaknesses.

Release 1.4
-----------

Release 1.4 puts an antenna diode (``sg13g2_antennanp``) beside every SRAM
input and beside every gate that an SRAM output drives, 2,264 pins in all
(``flow/macro_diodes.tcl``; Plan, section Antenna diodes at the SRAMs). The
base block is rebuilt with them, and the change of release 1.3 is made on it
by metal as before. RTL, constraints, testbench and the change's sources are
release 1.3.1's. The blocks of release 1.3.1 passed ``check_antennas`` and
sign-off's ``antenna`` check, which read only the SRAM abstracts, while
their GDS held an SRAM address input of ``u_corr_bank1`` at a cumulative
ratio of 248.5 on Metal4 against 200, its route reaching the driver only on
Metal5. The GDS antenna check (Project checks, section Antenna check of the
GDS) now judges each block with the SRAMs' own metal and gates. The runs
are recorded in Release 1.4 runs.

Release 1.4 is commit 3940432, with rec15's views and record. Rec15, ``make
signoff-checks NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the working build
folder on the flow of that commit, gave SIGNOFF PASS for ``alc`` with 30
checks passed and for ``alc-eco1`` with 31 (lock, rebuilt and goals among
them). Every own check passed on both blocks but the project's cell-count
target (below), and the GDS antenna check passed both with no marker above
220. ``signoff run --release`` on rec15's databases gave SIGNOFF PASS for
both with nothing open (``runs/release_1.4.txt``). Run clean-13, ``make
signoff NUM_CORES=8`` in one piece on a clean checkout of 3940432 with the
locked limits beside it, took 139 minutes and gave SIGNOFF PASS for
``alc`` with 31 checks passed and for ``alc-eco1`` with 32 (record among
them), every figure equal to rec15's and the same own check failing
(``runs/signoff_clean13.txt``).

Against release 1.3.1
~~~~~~~~~~~~~~~~~~~~~

==============================  ======================  ======================
Figure (``alc-eco1``)           1.3.1 (rec14)           1.4 (rec15)
==============================  ======================  ======================
Setup slack, worst              +0.2877 ns              +0.1593 ns
Hold slack, worst               +0.0313 ns              +0.0390 ns
Power                           71.63 mW                71.72 mW
Placed cells                    46,203                  48,545
Antenna diodes                  458                     2,741
Cell area                       734,986 um2             748,429 um2
Wire length                     2,433,880 um            2,450,325 um
Nets rerouted by the change     61                      56
GDS antenna check               1 gate pair at 248.5    none above 220, 18
                                (old-1)                 markers standing
LEF                             ``handoff/eco1/``       pins and size equal,
                                                        obstructions moved
==============================  ======================  ======================

The worst setup slack fell to +0.159 ns and that of the tap inputs to
+0.375 ns (from +0.651 ns), both at slow. The paths were not traced against
release 1.3.1's. Port, clock and view figures are in
``runs/handoff_rec15.txt``.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The project's target of at most 46,500 placed cells besides the spares is
  missed, with 47,576, since the SRAM diodes add 2,274 cells.
  ``flow/check_targets.py`` fails on it, so ``make signoff`` exits with a
  failure although both sign-offs pass.
- The GDS antenna check leaves 18 markers standing between 200 and 220: a
  gate pair inside ``u_ref_bank1`` at 216.0 from Metal2 on, whose net
  reaches a diffusion only from Metal3 on, and the input of the port buffer
  ``input6477`` on ``obs_data[82]`` at 200.7 from Metal5 on, whose driver
  lies outside the block.
- A diode lies up to 32.1 um from its pin. The flow holds each within 40 um,
  but not that the router joins it below the layer of the long route.
- Release 1.3.1's weaknesses stand.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's layout, signed off. The GDS, netlist, views
and every layout figure equal release 1.3's (Against release 1.2, below).
Two things in the change's own sources differ. The sequencer of
``eco/rtl.patch`` drives ``issue_ext_a1`` from ``issue_tag1[0]``, one
register as synthesis had already made it, so that the ``rtl`` check can
pair every register of the netlist. ``signoff/checks/merged_registers.ys``
proves the rewrite equal to release 1.2's sequencer. The patched testbench
times ``ACC_SAT`` against the bin pass schedule that the interface
description now gives, at five more bins and with resets at more points
(Verification, section Release 1.3).

Release 1.3.1 is commit 086d534, with rec14's record. Run clean-11, ``make
signoff NUM_CORES=8`` in one piece on a clean checkout of 086d534 with the
locked limits beside it, took 133 minutes. It gave SIGNOFF PASS for ``alc``
with 31 checks passed and for ``alc-eco1`` with 32 (lock, rebuilt, goals,
record and ``rtl`` among them), every own check passing on both, and every
figure equal to rec14's (``runs/signoff_clean11.txt``). ``signoff run
--release`` on its databases gave SIGNOFF PASS for both
(``runs/release_1.3.1.txt``). The runs are recorded in Release 1.3.1 runs.

Known weaknesses of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_dsp_n`` meets a clamp at one timed point of the bench only, and
  upward I clamps are not timed (Verification, section Release 1.3).
- The seven surviving mutants of release 1.2 still survive, each for the
  reason given in Verification, section Surviving mutants.
- A Q accumulator sum cannot saturate downward, so the bench covers Q
  upward and I downward.
- Release 1.2's weaknesses stand, apart from the spare cells, of which one
  change has now been made.

Release 1.3
-----------

Release 1.3 adds the accumulator saturation flag ``STATUS.ACC_SAT`` and
reads revision 2 in ``ID`` (Interface, section Registers, as ``eco/interface.patch`` changes it), made by metal
alone on release 1.2's signed block with 17 of its spare cells (Plan,
section Metal-only change of release 1.3). Release 1.2's RTL, testbench,
model, cases and flow scripts are unchanged, and ``make`` still builds its
block: in rec13 its sign-off gave SIGNOFF PASS with every recorded figure
equal to rec12's, and its views came out byte for byte equal to the
committed ones. The change's sources are patches in ``eco/``, its stage is
``flow/eco1.tcl`` and its sign-off configuration ``signoff/alc_eco1.toml``.
The runs are recorded in Release 1.3 runs.

Release 1.3 is commit 5ecc629, with rec13's views and record. Run
clean-10, ``make signoff NUM_CORES=8`` in one piece on a clean checkout of
5ecc629 with the locked limits beside it, took 100 minutes. It gave SIGNOFF
PASS for ``alc`` with 31 checks passed and SIGNOFF OPEN for ``alc-eco1``
with 31 checks passed (lock, rebuilt, goals and record among them) and
``rtl`` open, every own check passing on both, and every figure equal to
rec13's (``runs/signoff_clean10.txt``). ``signoff run --release`` on its
databases gave SIGNOFF PASS for ``alc`` with nothing open and SIGNOFF FAIL
for ``alc-eco1`` on the open ``rtl`` item (``runs/release_1.3.txt``).

Release 1.3 is not signed off, and release 1.3.1 supersedes it on the same
layout. Sign-off of ``alc-eco1`` reported ``rtl``, which named
``u_twiddle_rom.mode_q[1]`` and ``u_lane1.ext_a_q[1]`` as different from the
RTL. The item was put in ``signoff/pending`` as a fault of the sign-off
command, on the reading that the verdict followed the two spare flip-flops
in use. Later probes showed that reading wrong. The check fails the same
way on the patched synthesis, which holds no spare, and passes the
unchanged layout once the patched RTL takes ``issue_ext_a1`` from
``issue_tag1[0]``, the register into which synthesis merges it (Release 1.3
runs, section Cause of the rtl item).

Against release 1.2
~~~~~~~~~~~~~~~~~~~

==========================  ======================  ==============================
Figure                      1.2 (rec13)             1.3 (rec13)
==========================  ======================  ==============================
``ID``                      0x414C4301              0x414C4302
``STATUS`` bit 2            reads 0                 ``ACC_SAT``, write 1 to clear
Setup slack, worst          +0.2880 ns              +0.2877 ns
Hold slack, worst           +0.0317 ns              +0.0313 ns
Power                       71.63 mW                71.63 mW
Placed cells                46,203                  46,203
Spares in use               0 of 704                17 of 704
Wire length                 2,430,840 um            2,433,880 um
LEF                         ``handoff/alc.lef``     equal, byte for byte
==========================  ======================  ==============================

The full table by cell class, clock and power group is in
``runs/release_1.3_figures.rst``.

Change
~~~~~~

=============================  ====================================================
Item                           rec13
=============================  ====================================================
Spares used                    17 of 704 (2 flip-flops, 3 ``mux2``, 2 ``nand2``,
                               3 ``a21o``, 2 ``xor2``, 5 buffers)
Cells added, removed, moved,   0
resized
Nets touched, rerouted         47, 61 (plan's estimate 140)
Antenna violations, diodes     0, none added
Detailed route                 274 s
Machine time after the base    37 minutes in rec13 and 36 in clean-10, the
                               change's stage and its sign-off
Worst setup, hold              +0.2877 ns, +0.0313 ns (release 1.2: +0.2880 ns,
                               +0.0317 ns)
Largest loss on a ``sat24``    114 ps, to +0.737 ns
select
=============================  ====================================================

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ``rtl`` item stands open, its cause in the change's own RTL.
- A Q accumulator sum cannot saturate downward, so the bench covers Q
  upward and I downward. The Q term of the new logic is proved by ``equiv``
  and exercised upward only.
- The bench cannot tell a flag that sets one edge early for reads and
  writes alike, times its accesses on bin 0 only and tries each reset at
  one point of a bin pass (Verification, section Release 1.3).
- The change's own function checks first ran on patterns that hardly held
  an ``ID`` or ``STATUS`` read, and passed two wrong layouts, which
  sign-off's ``equiv`` and ``gatesim`` caught. They now run on dense
  patterns and fail on both.
- The record run worked in one build folder, in two parts; clean-10
  repeated it from a clean checkout with the same figures.
- Release 1.2's weaknesses stand, apart from the spare cells, of which one
  change has now been made.

Release 1.2
-----------

Release 1.2 adds 70 groups of spare cells for metal-only changes, buffers
the clk_dsp entry and restores a hold margin, with the RTL, outline, pins,
supply pins and macro placement of releases 1.0 and 1.1 unchanged. Run
rec12, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 43c43d8, wrote the record and the hand-off views, which
commit 4eddbc8 holds. The runs that led to the release are recorded in
Release 1.2 runs.

Release 1.2 is commit 4eddbc8. It holds the flow of commit 43c43d8, the views
and record of rec12, and a fix of the project's spare check. Run clean-9,
``make signoff NUM_CORES=8`` in one piece on a clean checkout of 4eddbc8
itself with the locked limits beside it, took 84 minutes and gave SIGNOFF
PASS with 31 checks passed (lock, rebuilt, goals and record among them;
frozen, levels and faults not applicable), and every own check passed
(``runs/signoff_clean9.txt``). Its figures equal rec12's to the last digit.
``signoff run signoff/alc.toml --release`` on clean-9's database gave SIGNOFF
PASS with 31 checks passed and nothing open (``runs/release_1.2.txt``). The
release DRC leaves out the kit's extra rules, as the command does for blocks
of over 10,000 cells. Clean-9's whole run included them.
The LEF's pins, size and supply pins equal release 1.0's
(``flow/handoff/check_lef_pins.py``); only its obstructions moved. The
Liberty models changed with the clock entry and the tree, so the chip redoes
its clk_dsp balancing from release 1.2's Liberty (Integration notes, section
Clocks).

The spares were tried once, on a copy of the signed database: ``make
spare-trial`` wires a spare NAND2 to a register port register and to a logic
net already at the fanout limit, which the group's spare buffer splits
first, and the group's flip-flop registers the NAND2's output, by
incremental global routing, destroyed wires on the six touched nets and
detailed routing, with no diode and no cell moved. The change took about
5.5 minutes of detailed routing, and a sign-off configuration of its own
(``signoff/spare_trial.toml``) judged it with ``--only
frozen,routing,antenna,electrical,slack,drc,lvs``, ``frozen`` keeping the
base layers (Release 1.2 runs, section Spare trial).

Release 1.1 stays commit 875c272 and release 1.0 commit 7f4f413. ``git
checkout 875c272`` (or 7f4f413) and ``make signoff NUM_CORES=8``, with the
locked limits of their time beside the checkout, rebuild them. The testbench
and its cases, held in the lock, are the same files as at release 1.0.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from run rec12 unless the row says otherwise. Clean-9, the
release run, gave the same sign-off figures. Timing is sign-off's, on its
own extraction of the routed block, with 5% OCV.

===============================  ==================================  ============================================
Target                           Specification                       Measured
===============================  ==================================  ============================================
clk_dsp, func, setup             140 MHz at slow (1.08 V, 125 C),    +0.288 ns
                                 uncertainty 0.2 ns
clk_dsp, func, hold              met at fast (1.32 V, -40 C),        +0.032 ns (slow +0.080 ns)
                                 uncertainty 50 ps
clk_cfg, func                    50 MHz, uncertainty 0.6 ns setup,   setup +5.732 ns (slow), hold +0.102 ns
                                 50 ps hold                          (fast)
Scan shift, both clocks          25 MHz                              setup and recovery +1.893 ns (slow), hold
                                                                     +0.032 ns (fast)
Observation stream input         3.2 ns                              setup +2.186 ns, hold +0.041 ns
Reference stream input           2.9 ns                              setup +2.363 ns, hold +0.032 ns
Tap stream, input and output     2.8 ns                              input +0.652 / +0.055 ns, output +3.227 /
                                                                     +0.120 ns
Register port, input and output  9 ns                                input +7.751 / +0.126 ns, output +9.520 /
                                                                     +0.148 ns
Outline                          rectangle 1.5:1, taller than wide,  1,229.28 x 1,843.92 um (1.500)
                                 fixed at RTL freeze
Die area (goal)                  at most 2,266,700 um2               2,266,694 um2
Starting utilization             56%                                 55.98% with a tie for each pin, the basis of
                                                                     the frozen outline; 54.19% with ties shared
                                                                     (``flow/floorplan.py``), before the spares
Pin edges                        streams west, taps east, register   516 west, 39 east, 105 north, equal to
                                 port and scan north                 release 1.0's (``handoff/alc.lef``)
Layers                           signals Metal1 to Metal5, grid      no net above Metal5, no supply above
                                 Metal5 and TopMetal1, TopMetal2     TopMetal1
                                 free
Static IR drop                   3% per rail                         VDD 0.092%, VSS 0.147% at 71.6 mW
Iteration                        at most 6,500 cycles (two lanes)    5,568 cycles
Iteration with taps              at most 9,500 cycles                5,632 cycles
Results                          bit-exact against the reference     bit-exact in all 10 bench runs (sign-off's
                                 model                               bench check)
Full scan                        every flip-flop on a chain          5,310 flip-flops in 8 chains, 74 of them
                                                                     spares, each chain shifted through; no
                                                                     flip-flop outside a chain (own check)
Clock gating                     clock gating                        6 clock gates (sg13g2_slgcp_1) of the RTL,
                                                                     on the lanes, the bin update, both capture
                                                                     streams and the tap output
Bit-sliced placement             no scripted register outside its    1,112 of 1,112 inside, both times (own
                                 slice after detailed placement and  check)
                                 after routing
DRC and LVS                      clean                               DRC 0 markers, LVS matched
===============================  ==================================  ============================================

Port rows give the worst setup slack at the slow corner and hold slack at the
fast corner of the paths through that interface (``make port-timing`` on
rec12). The clock tree reaches the clk_dsp registers at 1.607 ns on average
at the slow corner with 0.238 ns of skew, and the clock slew at typical is
55.9 ps against 150 ps.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares release 1.1's record run rec11 with rec12
(``runs/release_1.2_figures.rst``, written by ``flow/release_figures.py``).
Power is sign-off's at the workload's activity. Cells come from
``flow/cell_classes.tcl`` on the signed database, spares by type from
``flow/check_spares.tcl``, and pin capacitance from the committed Liberty
models.

==============================================  ============================  ============================================
Figure                                          1.1 (rec11)                   1.2 (rec12)
==============================================  ============================  ============================================
Placed standard cells                           45,110 (719,745 um2)          46,203 (734,986 um2)
of which spare cells and their ties             none                          969 (13,227 um2)
Placed cells other than spares                  45,110                        45,234
Spare cells by type                             none                          74 sg13g2_sdfrbpq_1 (70 on clk_dsp, 4 on
                                                                              clk_cfg), 70 each of sg13g2_nand2_1,
                                                                              sg13g2_nor2_1, sg13g2_mux2_1, sg13g2_xor2_1,
                                                                              sg13g2_a21o_1, sg13g2_o21ai_1 and
                                                                              sg13g2_buf_4, 140 sg13g2_inv_1
Spare ties                                      none                          265 (202 sg13g2_tielo, 63 sg13g2_tiehi)
Flip-flops, logic, clock gates                  5,236, 32,350, 6              5,236, 32,350, 6
Tie cells besides the spares'                   979                           979
Fanout repair, slew and timing repair buffers   3,103, 1,198                  3,110, 1,201
Hold buffers                                    257                           309
Port buffers, antenna diodes                    641, 433                      641, 458
Clock tree cells on clk_dsp                     894 (25,371 um2)              931 (26,296 um2)
clk_dsp pin capacitance, slow / typical / fast  0.1671 / 0.1549 / 0.1430 pF   0.0191 / 0.0199 / 0.0209 pF
clk_cfg pin capacitance, slow / typical / fast  0.0239 / 0.0242 / 0.0247 pF   0.0268 / 0.0268 / 0.0269 pF
clk_dsp insertion delay, slow / typical / fast  1.506 / 0.964 / 0.649 ns      1.607 / 1.036 / 0.712 ns
clk_dsp skew, slow / typical / fast             0.292 / 0.207 / 0.160 ns      0.238 / 0.164 / 0.138 ns
Setup slack                                     +0.263 ns                     +0.288 ns
Hold slack                                      +0.001 ns                     +0.032 ns
Power, total                                    70.23 mW                      71.63 mW (+1.40 mW)
Power, clock network                            12.85 mW                      13.72 mW
Power, sequential                               26.36 mW                      26.80 mW
Power, combinational                            12.83 mW                      12.92 mW
Power, SRAMs                                    18.18 mW                      18.18 mW
Decap                                           500 pF                        500 pF (12,077 sg13g2_decap_8, 3,997
                                                                              sg13g2_decap_4)
==============================================  ============================  ============================================

Against the targets of the release, hold has at least +0.020 ns in every
mode and at every corner (+0.032 ns at fast, +0.080 ns at slow), the skew at
slow is at most 0.25 ns (0.238 ns), setup slack is above release 1.1's, the
placed cells other than the spares stay within 46,500 (45,234), and the
spares with their ties stay within 1,000 cells (969).
``flow/check_targets.py`` holds each of these to the signing run. Every
register has a spare group within 150 um (at most 141.9 um,
``u_bin_update.acc_q[0]``).

Power rose by 1.40 mW. The clock network took 0.87 mW of it, the clock pins
of the 74 spare flip-flops and the 37 more clock cells of the entry, the
repeaters and the spare flip-flops' leaves, and the sequential group 0.44 mW,
the spare flip-flops' own clock power. The spare gates, with their inputs
tied, switch nothing. The insertion delay rose by 0.10 ns at slow, the four
stages of the entry less the unbuffered port wire that they replace.

The clk_dsp pin now sees one sg13g2_buf_16 and a few microns of wire, so its
capacitance fell from 0.167 to 0.019 pF at slow, and the block's insertion
delay no longer depends on the chip's driver. The clk_cfg pin still drives
its tree's root buffer 70 um away and rose by 3 fF with the route.

Hold rose from +0.001 to +0.032 ns. In release 1.1 the flow took the port
budgets' reference register before the tree plan moved it, 0.05 ns late at
fast, so the ECO saw the port paths 29 ps better than sign-off did. The flow
now reads its constraints after the tree plan and, in the ECO, after the
parasitics, and the ECO repairs hold to 0.04 ns. The balance also weighs
fast-corner arrivals. Sign-off's port skew at fast is now 0.065 ns, at a
stream 0 capture register that arrives before the mean, where release 1.1
had one 0.076 ns after it. Setup rose by 0.025 ns, to +0.288 ns, from lane
1's complex multiplier (``u_lane1.u_cmul.p_im[15]``) into the bin update's
rotation register (``u_bin_update.rot_q[26]``), the endpoint of release 1.1's
worst path.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold has +0.032 ns at fast against the ECO's margin of 0.04 ns, so routing
  the ECO's cells still takes about 8 ps. The chip's flat timing may read
  hold inside the block a few picoseconds worse than the block alone.
- The gate trunk takes the entry one stage above the top of the tree, and
  two gates take taps of their own on the entry, so the tree edits key to
  the entry's last net for the register tree only. The bin update gate's
  first entry tap left it late, and it moved up once more.
- The SRAM roots keep their single long nets (branch buffers at up to
  0.135 ns of slew at slow in release 1.1). Only the entry, the gate trunk
  and the gate taps are repeatered.
- A branch left more than 0.07 ns from the register mean after the tree
  plan is only warned of (FLW-0996). The skew is held by
  ``flow/check_targets.py`` at sign-off.
- The spares take 969 of their 1,000 cells, so a denser plan needs a larger
  budget. A metal-only change must release each spare it takes from
  ``dont_touch`` and name it in ``SPARE_USED`` for the spare check. Only one
  change was tried, and the spare flip-flops were not tried on clk_cfg.
- Shared ties follow a serpentine grouping within 80 um, which gives 979
  ties besides the spares' against a bound of 785 at 8 pins each.
- Only ``scan_en`` is built as a planned tree. The decap target of 500 pF
  rests on the capacitance switched in one cycle, not on a dynamic drop
  analysis, which was not run.
- The flow's own OpenRCX extraction misses sign-off's corner scaling, so the
  flow times its final stage on sign-off's extraction (Parasitic
  correlation).
- Not run: the LEF abstract and the LVS netlist in a chip-level flow, and the
  Liberty models in a chip's timing.

Release 1.1
-----------

Release 1.1 is commit 875c272, tagged v1.1 in the working repository. It
holds the flow of commit c6ed3d2 and the views and record of rec11.
Run clean-8, ``make signoff NUM_CORES=8`` on a clean checkout of 875c272
itself with the locked limits beside it, took 87 minutes and gave SIGNOFF
PASS with 31 checks passed (lock, rebuilt, goals and record among them;
frozen, levels and faults not applicable), and every own check passed
(``runs/signoff_clean8.txt``). Its figures equal rec11's to the last digit.
``signoff run signoff/alc.toml --release`` on clean-8's database in its
checkout gave SIGNOFF PASS with 31 checks passed and nothing open
(``runs/release_1.1.txt``). The release DRC leaves out the kit's extra rules,
as the command does for blocks of over 10,000 cells. Clean-8's whole run
included them.

The hand-off views are those of release 1.0 in kind (section Release 1.0).
The LEF abstract is byte for byte release 1.0's, and ``make handoff`` checks
its size, pins and supply pins against release 1.0's
(``flow/handoff/check_lef_pins.py``, ``handoff/alc_pins_1.0.json``). The
Liberty models changed with the clock tree. Release 1.1 is not a timing
drop-in: the chip redoes its clk_dsp balancing from release 1.1's Liberty,
since the mean clk_dsp arrival fell from 2.518 to 1.506 ns at slow
(Integration notes, section Clocks).

Release 1.0 stays commit 7f4f413. ``git checkout 7f4f413`` and ``make signoff
NUM_CORES=8``, with the locked limits of its time beside the checkout,
rebuild it. The testbench and its cases, now held in the lock, are the same
files as at release 1.0.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares release 1.0's signing run clean-7 with rec11
(``runs/release_1.1_figures.rst``, written by ``flow/release_figures.py``).
Power is sign-off's at the workload's activity. Cells come from
``flow/cell_classes.tcl`` on the signed database.

==============================================  ============================  ==========================================
Figure                                          1.0 (clean-7)                 1.1 (rec11)
==============================================  ============================  ==========================================
Placed standard cells                           51,661 (803,133 um2)          45,110 (719,745 um2)
Flip-flops, logic, clock gates                  5,236, 32,350, 6              5,236, 32,350, 6
Tie cells                                       6,199 (4,643 resets, 1,552    979 (748 resets, 230 SRAM pins, 1 other)
                                                SRAM pins, 4 other)
Fanout repair buffers                           3,286                         3,103 (751 of them the scan-enable tree,
                                                                              for 942)
Slew and timing repair buffers                  1,211                         1,198
Hold buffers                                    611                           257
Port buffers, antenna diodes                    641, 502                      641, 433
Clock tree cells on clk_dsp                     1,604 (63,539 um2)            894 (25,371 um2)
of which delay buffers, dummy loads             56, 354                       3, 0
clk_dsp insertion delay, slow / typical / fast  2.518 / 1.607 / 1.107 ns      1.506 / 0.964 / 0.649 ns
clk_dsp skew, slow / typical / fast             0.340 / 0.225 / 0.166 ns      0.292 / 0.207 / 0.160 ns
Power, total                                    83.12 mW                      70.23 mW (-15.5%)
Power, clock network                            25.09 mW                      12.85 mW
Power, sequential                               26.41 mW                      26.36 mW
Power, combinational                            13.44 mW                      12.83 mW
Power, SRAMs                                    18.18 mW                      18.18 mW
Setup slack                                     +0.278 ns                     +0.263 ns
Hold slack                                      +0.031 ns                     +0.001 ns
Decap                                           none                          500 pF (12,127 sg13g2_decap_8, 3,898
                                                                              sg13g2_decap_4)
==============================================  ============================  ==========================================

Against the aims of the release, the block meets at most 46,500 placed cells
(45,110), total power at least 10% below release 1.0 (70.2 mW against at most
74.8 mW), clock network power of at most 15 mW (12.9 mW), insertion delay of
at most 2.1 ns at slow (1.506 ns), at most 900 cells on clk_dsp (894) and no
dummy loads. It misses the skew aim of 0.25 ns at slow, with 0.292 ns. The
spread lies within the branches, whose means the tree plan holds within
0.12 ns of each other at its estimate. The ends are a register that the tree
builder left on a three-load net (early) and two leaves of the bin update
(late), which the plan does not trim (Plan, section Clock tree).

Setup and hold slack fell below release 1.0's. Setup fell by 0.015 ns, to
+0.263 ns at slow on the path from lane 1's complex multiplier
(``u_lane1.u_cmul.p_im[17]``) to the bin update's rotation register
(``u_bin_update.rot_q[26]``). Hold fell to +0.001 ns at fast, on the
observation inputs into the stream 0 capture registers. An input's budget
counts from the register nearest the corner's mean arrival, and at the fast
corner the stream 0 capture registers arrive 0.076 ns after that mean
(sign-off's port skew), since the tree plan balances its branches on
slow-corner arrivals and that capture gate hangs on a tap buffer with 750 um
of wire. The second ECO round repaired hold to +0.030 ns on sign-off's
extraction of the first round, before routing its own 3 cells, and sign-off
reads +0.001 ns on the routed result. The margin is positive at every corner
and mode, and no more than that.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold has +0.001 ns at the fast corner, on the observation inputs into
  stream 0 capture, against +0.031 ns in release 1.0 (section Release 1.1
  against release 1.0). Setup has +0.263 ns, 0.015 ns less than release 1.0.
- The clk_dsp skew is 0.292 ns at slow, above the aim of 0.25 ns. The tree
  plan balances the branch means on slow-corner arrivals only, and the ends
  of the spread, one register on a three-load net and two leaves of the bin
  update, are not trimmed (Plan, section Clock tree).
- The port net (about 1,040 um, driven by the chip's sg13g2_buf_4) and the
  gate trunk (about 1,060 um) have no repeater. Their slew passes sign-off's
  limits, but it was not planned.
- Shared ties follow a serpentine grouping within 80 um, which gives 979 ties
  against a bound of 785 at 8 pins each.
- Only ``scan_en`` is built as a planned tree. Every other net of more than 8
  sinks is buffered by global placement's timing-driven passes, so fanout
  repair still holds 2,352 buffers besides the scan-enable tree.
- The decap target of 500 pF rests on the capacitance switched in one cycle,
  not on a dynamic drop analysis, which was not run.
- The block has 45,110 placed cells against the architecture's estimate of
  27,000 to 32,000. The function alone takes 37,593.
- The flow's own OpenRCX extraction misses sign-off's corner scaling, so the
  flow times its final stage on sign-off's extraction (Parasitic
  correlation).
- Not run: the LEF abstract and the LVS netlist in a chip-level flow, and the
  Liberty models in a chip's timing.

Release 1.0
-----------

Release 1.0 is commit 7f4f413. Its flow and design are those of commit
d3d353f, which clean-7 built and signed off from a clean checkout with ``make
signoff`` (hand-off views included), since the commits between them change
only documents, run records and two analysis scripts that no stage or check
runs. In clean-7's checkout brought to 7f4f413, every stage reported its
inputs unchanged, and ``signoff run signoff/alc.toml --release`` on clean-7's
database gave SIGNOFF PASS with 31 checks passed and nothing open
(``runs/release_1.0.txt``). The release DRC leaves out the kit's extra rules,
as the command does for blocks of over 10,000 cells. Clean-7's whole run
included them.

The views handed to the chip are built by ``make handoff`` into
``build/handoff/``: the GDS, the LEF abstract, Liberty models at the slow,
typical and fast corners, the netlist with and without supply pins, the SPEF
of each corner, the resolved SDC of each mode and corner, and the slice map
with its placement script. The LEF and the Liberty files are committed under
``handoff/``, and sign-off holds them equal to a fresh build. The Integration
notes describe what the chip must provide and what the views leave out.

Known weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The hold margin is small: +0.031 ns at the fast corner, on a path inside
  the capture unit. Setup has +0.278 ns.
- The block has 51,661 placed cells against the architecture's estimate of
  27,000 to 32,000. The function alone takes 37,596. Of the 14,065 overhead
  cells, 6,195 are tie cells, one for each register without a reset and each
  tied SRAM pin. Sharing them would save about 5,400 cells, which has not
  been done (Plan, section Cell count).
- The clk_dsp skew is 0.340 ns at slow, mostly between the gated branches,
  which the tree builder evens out with whole delay buffers of 0.1 ns (Plan,
  section Clock tree).
- The flow's own OpenRCX extraction misses sign-off's corner scaling. The
  flow therefore times its final stage on sign-off's extraction (Parasitic
  correlation).
- Not run: the LEF abstract and the LVS netlist in a chip-level flow, and the
  Liberty models in a chip's timing.
