Verification
============

The block is verified by a self-checking top-level testbench, ``tb/alc_tb.sv``,
written from the interface description and the plan. Every value it checks
is bit-exact against the reference model, ``model/alc_model.py``, through cases
that ``tests/gen_cases.py`` writes into ``tests/cases/``. The sign-off command
builds the testbench with Verilator and runs it once per entry of the bench's
plusargs in ``design.json``.

Runs
----

=======================  ================================================================
Run                      Content
=======================  ================================================================
``test=workload``        17 iterations at the reset update interval with ``tap_ready``
                         high, ``DELAY`` and ``PEAK`` after every iteration, one tap
                         frame, the iteration figures. Also the power workload.
``test=resets``          Register port against both resets, seeds 1 and 2: each reset
                         alone swept across reads and writes, both together, resets at
                         their minimum length, an access in the first cycle after each.
``test=reset_frame``     ``rst_dsp_n`` during the correction update and at every tap
                         beat 0 to 64, then a full frame.
``test=stream``          ``tap_ready`` patterns, gaps in both streams, markers of the two
                         streams at different phases, seeds 1 and 2.
``test=shadow``          Writes to every shadowed register at each phase of an iteration.
``test=saturate``        Delays 0, 1, 256 and 511, saturation of the cross-spectrum,
                         correction, taps and gain word, ``THRESHOLD``, rounding ties.
``test=stop``            ``RUN`` cleared in marker wait with the observation stream off,
                         during capture, the transforms and a tap frame, and restarts
                         with marker beats swept across the write of ``RUN``.
``test=accumulate``      129 iterations at an interval of 256 until the accumulators
                         saturate, then the update and its frame.
=======================  ================================================================

All runs take about 10 s of RTL simulation together. The figures that the
README gives name the sign-off run that produced them.

Project checks
--------------

Two checks that the sign-off command does not make are scripts of the
project, under ``signoff/checks/``. The four-state check simulates the RTL and
a netlist in Icarus from an all-unknown state and fails if ``cfg_ack``,
``tap_valid``, ``tap_last`` or ``scan_out`` is unknown after a reset. The scan
check traces every chain of a stitched netlist and shifts a pattern through
it. Their coverage and limits are given in the checks' own README.

On the final netlist of clean-7 (after its second ECO round) both pass: the
four-state check on the RTL and on the netlist with no unknown control
output after either reset, the scan check through all eight chains (5,236
flops). The flow's slice check finds all 1,112 sliced registers inside their
slices on clean-7's placed and final databases. On route-3 it found 23
outside, and on clean-1 12 (``runs/clean_runs.rst``).

The flow and the hand-off add checks of their own, each seen to fail once on
a bad input.

====================================  ================================================  ==================================================
Check                                 Holds                                             Bad input and its failure
====================================  ================================================  ==================================================
``flow/floorplan.py``                 starting utilization in the frozen outline        synthesis report with 1,000 more flip-flops:
                                      within 54% +- 1% with ties shared (56% +- 1%      58.20%, stopped (release 1.0). Release 1.1: 63,504
                                      with a tie for each pin up to release 1.0)        um2 more cell area, the area of 1,000 scan flip-
                                                                                        flops: 57.07%, stopped
``flow/clock_tree_edits.tcl``         every SRAM clock pin from 0.25 ns before to 0.1   target 1.5 ns ahead of the mean on clean-3's tree:
                                      ns after its target, no register on a long upper  FLW-0986, 9 pins late. Target 0.2 ns ahead of the
                                      net                                               mean on release 1.1's tree stage: FLW-0986, 11
                                                                                        pins early
``flow/cell_classes.tcl``             every placed cell in a class                      a ``sg13g2_sighold`` and an unnamed buffer added:
                                                                                        FLW-0990, 2 cells fit no class
``make handoff-check``                the written SDC gives the project's worst slacks  hold uncertainty 0.052 for 0.050 ns in a copy of
                                      within 1 ps                                       the written func SDC: 4 slacks differ
``flow/handoff/check_views.py``       pins, edges, supplies, obstructions, arcs and     TopMetal2 in place of TopMetal1 in the LEF and one
                                      generator lines of the views                      setup arc removed: 3 failures
``flow/handoff/check_lef_pins.py``    size, pins and supply pins of the LEF equal to    a pin moved by one grid step, a pin removed, a pin
                                      release 1.0's (``handoff/alc_pins_1.0.json``)     added, a VDD rectangle changed, and three
                                                                                        unreadable files: each fails
                                                                                        (``flow/handoff/test_check_lef_pins.py``)
``flow/release_figures.py``           every figure of a release table read from the     ``report.json`` without ``clock_power_mw``:
                                      sign-off folder and the cell table                stopped, figure missing
``flow/decap_cap.py``                 decap capacitance from the kit's models, AC and   a subcircuit name that the kit lacks, a missing
                                      charge within 3%                                  model file and an ngspice error: each stops
``flow/check_spares.tcl``             spare groups, cells and ties within 1,000, every  on spares added by script to release 1.1's placed
                                      register within 150 um of a group, each spare's   and signed databases: an open input, a connected
                                      pins, supplies and hold as planned, at least      output, a tied pin moved to a logic net, hold taken
                                      four ``clk_cfg`` flip-flops                       off a gate and put on a flip-flop, a supply pin
                                                                                        cut, a group removed, a flip-flop out of its
                                                                                        chain, a misnamed tie, an unplaced spare, a
                                                                                        budget of 800, five ``clk_cfg`` flip-flops
                                                                                        required of build-3's four, a block without
                                                                                        spares, and the spare trial's block without
                                                                                        ``SPARE_USED``: each fails
``signoff/checks/scan_shift.py``      every flip-flop in a chain, and every chain       one flip-flop cut out of its chain in release
                                      shifts                                            1.1's signed netlist: fails (``signoff/checks/
                                                                                        test_scan_shift.py`` keeps such a case)
``flow/check_targets.py``             hold at least +0.020 ns in every mode and corner  release 1.1's sign-off report (clean-8): fails on
                                      at sign-off, clock skew at most 0.25 ns, at most  hold +0.001 ns in both modes at fast and skew
                                      46,500 placed cells besides the spares            0.292 ns; a missing report fails
``flow/macro_diodes.tcl``             a diode of its own within 40 um of every SRAM     diodes put in at global routing only (ant-1): 191
                                      input and every gate that an SRAM output drives,  pins without one within 30 um; diodes left movable
                                      after placement, global routing and each ECO      after placement (ant-3): 73 pins beyond 40 um;
                                      round                                             each stopped the stage
``signoff/checks/antenna_gds.py``     no marker of the kit's antenna deck on the GDS,   the block of commit d387d53 rebuilt (old-1): fails
                                      with a diffusion counted only from the layer      on an SRAM input at 248.5 on Metal4
                                      that joins it, beyond cumulative metal ratios up  (``signoff/checks/test_antenna_gds.py`` keeps
                                      to 220                                            drawn cases)
====================================  ================================================  ==================================================

Surviving mutants
-----------------

The sign-off command's mutant check passes with the default draw (27 of 30
over all modules and 16 of 20 in control logic caught) and with
``--seed 2`` (29 of 30 and 18 of 20). Each survivor was read against the RTL.
None of the following can change a value at the block's ports, and the
reasons rest on reading the RTL and on probes in simulation, not on a proof.

=========================================  =================================================================
Mutant                                     Why no port can show it
=========================================  =================================================================
Lane 1 clock gate's test enable stuck      Lane 1 and the twiddle ROM are then also clocked in idle, the
at 1                                       init pass and capture. The sequencer issues nothing there and the
                                           lane has drained before each of these states, so only power changes.
``lane0_write_valid`` stuck at 1 in the    Tag bit 1 is set only with butterflies of the last inverse stage,
peak valid                                 which always carry the write, and both travel in one pipeline.
Window read of bank 1 added                The extra read reaches only the u operand, which only butterflies
(``alc_sequencer.sv``, next read)          use, and every later operation reads its own banks again first.
Gain word register loaded every cycle      Its source, the correction read of ``REF_BIN``, does not change
                                           between the intended load and the transfer of the gain word.
``update_q`` without reset                 It is written at the end of the forward transforms, before any
                                           reader acts in that iteration.
``!start`` stuck at 1 in the first beat    Start comes only while both streams are idle, so no beat can be a
                                           first beat in that cycle.
``bin_start_q`` stuck at 0                 The bin counters count exactly 512 per pass and are back at 0
                                           whenever a pass begins.
Tap credit limit 16 instead of 17          An issue is held back at most one cycle, and 15 beats ahead of it
(seed 2)                                   keep the stream full, so every cycle at the pins is the same.
Capture abort one cycle later (seed 2)     The sequencer is already idle in that cycle, and ``RUN`` cannot rise
                                           again within two cycles.
``started_q[14]`` stuck at 0 (seed 2)      Reaching it needs 16,384 started iterations, too long for the
                                           testbench's time budget. It stays a survivor.
=========================================  =================================================================

Release 1.3
-----------

The change of release 1.3 is verified by the same testbench with the
patches of ``eco/`` applied, in the copy under ``build/eco1/src`` that
``make eco1-sources`` writes. The patched model reports, for every
iteration, each bin sum that ``sat24`` clamps and keeps ``ACC_SAT`` as the
interface description gives it. The patched case generator writes the first
clamping iteration, the number of clamped bins and the first clamped bin
into each record, extends ``accumulate`` by the iteration after its update,
and adds the cases ``acc_sat`` and ``acc_sat_bins``, each with a plan that
asserts every clamp the bench relies on. Every ``STATUS`` read of every run
compares bit 2, and every ``ID`` read expects ``0x414C4302``. The other
seven cases stay byte-equal to the committed ones, and ``signals.hex`` gains
eight signals after the existing ones: one constant signal, six tones
together (bins 1, 255, 256, 509, 510 and 511), five of those alone, and bins
509 to 511 together. The cases regenerate byte for byte.

=======================  ==============================================================
Run                      Content
=======================  ==============================================================
``test=accumulate``      The I sums clamp upward in all 512 bins of iteration 129 and
                         of the update. The flag is read set after 129; writes of 0 to
                         bit 2, writes to other registers and a read that carries
                         write data leave it set; cleared during the update's
                         transforms it reads 0, cleared inside the update's bin pass
                         it is set again, cleared after the update it reads 0, and one
                         more iteration from the cleared accumulators leaves it clear.
``test=acc_sat``         Constant streams with ``UPDATE_LOG2`` = 12 (taken as 8).
                         Bin 0's I sum clamps downward once a pass in 16 iterations,
                         and only bin 0's Q sum clamps, upward, in the update. Reads
                         and writes of 1 are timed at edges 19 and 20 of the pass, for
                         I and for Q. ``rst_cfg_n`` alone is placed in the bin pass,
                         and ``rst_dsp_n`` alone in cycle 270 of the pass after the
                         update, with the flag set and no clamp in that pass. Each is
                         followed by an access in the first ``clk_cfg`` cycle after
                         the reset (``STATUS`` 0x00000011 after ``rst_dsp_n``), and one
                         iteration from the cleared accumulators follows
                         ``rst_dsp_n``.
``test=acc_sat_bins``    A build-up of 128 iterations of six tones, then clamps in one
                         bin at a time (256, 1, 255, 510, 511, so both banks and the
                         first, middle and last bins), each with reads and writes of 1
                         at edges 19 + k and 20 + k. ``rst_cfg_n`` alone in cycles 18
                         and 20 of bin 1's pass and in cycles 2, 300, 528, 529, 530
                         and 531 of bin 511's pass. ``rst_dsp_n`` alone at edge 528 of
                         a pass that clamps bins 509 to 511, the edge at which bin
                         509's flag sets, bin 510's sum is written and bin 511's sum
                         is registered. Each reset is followed by an access in the
                         first ``clk_cfg`` cycle after it.
=======================  ==============================================================

The bench times the flag against the schedule of the interface description
(Interface, section Registers), not against the flag itself. The streams
wait at their marker beat, which the bench releases at an edge of its
choice. Timed ``STATUS`` reads, each started on a ``clk_cfg`` edge at least
0.5 ns from any ``clk_dsp`` edge, find the offset from the marker beat of
the read performed at the edge where ``STATUS.PHASE`` turns from 3 to 4
(2,630 edges on the RTL). For a clamp in bin k, a read performed at edge
19 + k must return 0 and one at 20 + k must return 1, a write of 1 at
19 + k must leave the flag set and one at 20 + k must clear it. Resets are
placed on absolute ``clk_dsp`` edges through the access lag, which
``acc_sat_bins`` measures from the shadow copy rule as 3 edges after the
last ``clk_dsp`` edge before the access's start edge.

Each new check was seen to fail on a variant of the patched RTL in a
scratch copy:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Variant
     - Failure
   * - Flag set from the unregistered clamp (one edge early)
     - A read at edge 19 returned ACC_SAT 1, and a write of 1 at edge 19
       cleared it, in every timed bin and for the Q read of the update
   * - An extra register before the clamp register (one edge late)
     - A read at edge 20 returned 0, and a write of 1 at edge 20 left the
       flag set, in every bin
   * - Clear registered (one edge late)
     - A write of 1 at edge 19 cleared the flag
   * - Clear from the first synchronizer stage (one edge early)
     - A write of 1 at edge 20 left the flag set
   * - Clear wins over set
     - A write of 1 at edge 19 cleared the flag
   * - ``rst_cfg_n`` clears the flag
     - The first access after ``rst_cfg_n`` in cycles 18, 20, 528, 529 and
       530 read ACC_SAT 0
   * - Flag without its asynchronous reset
     - ``STATUS`` read 0x00000015 in the first access after ``rst_dsp_n``,
       at edge 528 and in cycle 270
   * - Clamp ignored in bank 1
     - ``acc_sat`` passes, and ``acc_sat_bins`` fails with a read at edge
       21 returning 0

A Q sum cannot clamp downward. The Q error is the negated Q of the rotated
bin, between -32,767 and +32,768, and at most 256 bin passes add into an
accumulator between two clears, because every 256th iteration is an update
whatever ``UPDATE_LOG2`` holds. The Q sum therefore stays above
-256 x 32,767 = -8,388,352, short of -8,388,608, and can clamp only upward in
an update's bin pass. The model's test ``test_quadrature_sum_reach`` states
this, and ``acc_sat`` clamps Q upward and I downward instead.

The 12 runs took 37.7 s of Verilator time together in clean-11, the release
run of 1.3.1, and 42 s in rec14, on a host that ran release 1.3's bench in
22 s where clean-10 had read 13.4 s. The patched model's 72 tests pass. Line coverage of
the patched RTL is 99.68% and branch coverage 99.37%, with the new logic
fully covered. The mutant check catches 27 of 30 over all modules and 16 of
20 in control logic with the default draw, and its one mutant in the new
logic (the clear's address compare) is caught by ``accumulate``. The seven
survivors are those of release 1.2 listed above, and the longer bench kills
none of them. Their reasons were read again against the RTL, and no
stimulus at the ports was found that could show any of them.

Known limits of these tests:

- ``rst_dsp_n`` meets a clamp at one timed point only, edge 528, where a
  flag sets and two sums are in flight together. Every ``rst_dsp_n`` clears
  the accumulators, and a clamp needs at least 129 iterations of build-up
  (5 to 6 s of simulation), so the cycle of a clamped sum and the cycle of
  the set are not tried each alone. A clamp register held through reset is
  caught only at that point.
- Upward I clamps are timed nowhere, bin 509 is never clamped alone, and
  the Q clamp gets one timed read. ``accumulate`` covers clamps in all bins
  with untimed accesses, and there a clear inside a pass whose every bin
  clamps cannot be told from an ignored clear.
- Resets are placed through the access lag, which the bench derives from
  the shadow copy rule. A design whose shadow copy moved by one edge would
  put every reset one cycle off. The flag's edge checks do not depend on it.
- The write checks assume that writes are performed at the same lag as
  reads. Were they not, those checks would fail rather than pass.
- The expected value after each ``rst_cfg_n`` comes from a bracket between
  the request's first edge and ``cfg_ack``. None of the eight points falls
  where either answer could be right.

``flow/eco1.tcl`` checks the rewired logic by its function before routing
(FLW-0992), on patterns of which a quarter address ``ID``, a quarter
``STATUS`` and a quarter one of the 16 lowest words, and stops unless each
change shows on at least 64 patterns (FLW-0995). On release 1.2's database
it stopped with FLW-0992 on each of three wrong layouts: the flag's hold
term wired to the write strobe ("flag D computes the wrong function"), the
XOR2 of ``ID`` bit 0 on the read term without the ``ID`` word, and both
XOR2 gates on a net that decodes words 0 and 1 ("read data bit 0 D
computes the wrong function"). The last two had passed its first checks,
which ran on every word address and so held almost no ``ID`` read, and
sign-off's ``equiv`` and ``gatesim`` caught them (Release 1.3 runs).

The patched sequencer drives ``issue_ext_a1`` from ``issue_tag1[0]``, one
register where release 1.2's RTL has two that synthesis merges, because
the ``rtl`` check of the changed block finds no partner for the merged
copy once the RTL gains the flag's registers (Release 1.3 runs, section
Cause of the rtl item). ``signoff/checks/merged_registers.ys`` proves the
rewrite in Yosys, in ``make test`` and in the change's own checks. It
proves by induction from reset that ``issue_ext_a1`` equals
``issue_tag1[0]`` and ``twiddle_mode[1]`` equals ``issue_tag1[1]`` in every
cycle of release 1.2's RTL, and then that the patched sequencer equals
release 1.2's with the register ``issue_ext_a1`` replaced by
``issue_tag1[0]``, every other register paired by name. Asked to prove
``twiddle_mode[0]`` equal to ``issue_tag1[1]``, the first part fails. The
second fails on a patched sequencer that takes ``issue_tag1[1]`` instead,
and on one whose rotate issue writes tag 3. The
four-state check takes the expected ``ID`` with ``--id``; with release
1.2's value on the changed block it failed on each of its three reads of
``ID``.
