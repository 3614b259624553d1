Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and a second reading of the plan followed. Each row gives the failing case
that was shown, its severity, the fix taken into the plan, and the test or run
that covers it. The testbench runs are named by their plusargs (for example
``test=workload``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 26 18

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 bit mask
     - SRAM bit-mask inputs tied to 0 disable every write, since a mask bit
       of 1 enables the write of its bit. Every transform then runs on X.
     - high
     - ``A_BM`` and ``B_BM`` tied to all ones, ``*_BIST_*`` to 0, ``A_DLY``
       and ``B_DLY`` to 1 in the SRAM wrappers.
     - ``test=workload`` bit-exact with the kit's SRAM models.
   * - R2 memory init
     - Accumulators and corrections hold power-up contents, and an update
       pass cut by a reset leaves half the table updated.
     - high
     - Init pass of 256 cycles after every release of ``rst_dsp_n``:
       accumulators 0, corrections unity. A start waits for its end.
     - Gate-level runs from random memory contents, and the reset during a
       correction update followed by a bit-exact frame.
   * - R3 reset crossing
     - A domain's "up" flag sent through a synchronizer arrives after the
       handshake edge it should have stopped, so a transfer is acknowledged
       or written while one side is in reset.
     - high
     - Each domain sees the other's reset through an ordinary synchronizer
       and stops strobes and acknowledges on its own clock edge. The
       register port holds off requests while either side is in reset. A
       transfer cut by a ``clk_dsp`` reset is answered after it with read
       data 0 and ``CUT`` set. See S2 below for why no asynchronous clear
       crosses domains.
     - The reset run of the testbench: each reset alone at every phase and
       in every cycle of a transfer, both together, and an access in the
       first cycle after each.
   * - R4 clock-gate enables
     - Gating each lane outside its transforms stops both lanes in the bin
       pass and lane 1 in the windowing.
     - high
     - Gate enables follow the sequencer states that use each unit. SRAM
       clock pins stay on ungated branches.
     - ``test=workload`` bit-exact on RTL and both netlists.
   * - R5 VDDARRAY!
     - A macro grid over the bars near the pin edge never reaches
       ``VDDARRAY!``, which runs only in the far band of the macro.
     - high
     - TopMetal1 straps over both bands with stacked vias on every bar, and
       global connections for ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
     - The flow's supply check in CI, and the ``macros`` and ``grid`` checks
       of sign-off.
   * - R6 clock fanout
     - Without a cluster size the tree builder puts 10 to 30 sinks on a
       leaf, above the library's fanout limit of 8.
     - high
     - ``CTS_CLUSTER_SIZE`` of 8 or less, ``CTS_BUF_DISTANCE`` set and
       ``set_max_fanout 8``.
     - The ``electrical`` check at both corners after the clock tree.
   * - R7 tap backpressure
     - A two-entry output buffer behind a ten-stage window path loses beats
       when ``tap_ready`` is low for five cycles.
     - medium
     - Window reads are issued only against free buffer entries.
     - The ``tap_ready`` run: random stalls, long low stretches and a drop
       at every beat, 65 beats bit-exact.
   * - R8 register timing
     - A tone-power write during the bin pass takes effect at a bin that
       depends on the synchronizer phase.
     - medium
     - Shadow copies taken two edges after the first captured beat of each
       iteration, and a readable iteration count.
     - The register-phase run: writes at every phase of an iteration.
   * - R9 stale marker
     - With the capture valid and marker registers behind the clock gate, a
       stale marker starts the next capture.
     - medium
     - Valid and marker registers on the ungated clock.
     - The gap run: gaps that are not a multiple of 64 cycles, and markers
       of the two streams at different phases.
   * - R10 cut tap frame
     - A reset in mid-frame drops ``tap_valid`` without ``tap_last``, and a
       sink counting to ``tap_last`` merges two frames.
     - medium
     - The sink clears its count with ``rst_dsp_n`` or discards a frame
       without ``tap_last``, as the integration notes state.
     - A reset at each beat 0 to 64, each followed by a bit-exact frame.
   * - R11 lane channel density
     - Lane channels of 306 um are about 70% full before repair while the
       rest of the core is under 20%.
     - medium
     - Lane column about 740 um wide, halos on every macro, regions sized
       from the cell area they hold.
     - Region densities at the first placement, in the run records.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 26 18

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1 unity at full scale
     - Unity stored as 0x7FFF leaves no room to raise a weak tone, and an
       unsaturated update wraps to an inverted gain.
     - high
     - Unity is 0x4000 (Q2.14), the correction update saturates, and taps
       and gain word are Q2.16 to match.
     - The saturation run, and the unity frame of the model's tests.
   * - S2 asynchronous cross-domain clears
     - A reset clearing the other domain's strobe asynchronously, near its
       clock edge, writes some bits of a register and not others, and can
       cut ``cfg_ack`` outside its budget.
     - high
     - No asynchronous clear crosses domains. Each reset reaches the other
       domain only through a synchronizer, so a write is whole or absent and
       every transfer is acknowledged once.
     - The reset run, with every reset phase across a transfer.
   * - S3 cross-spectrum precision
     - A Q15 narrowing of the cross-spectrum leaves about 4 counts per bin
       at typical levels, 1 dB of flatness error.
     - medium
     - ``XSPEC_SHIFT`` selects the narrowing with round-half-even and
       saturation, and ``TONE_POWER`` is in the same scale.
     - ``test=workload`` at a realistic level, and the model's tests.
   * - S4 stop during capture
     - With the observation stream off, capture never completes and stop,
       which waits for the iteration boundary, never takes effect.
     - medium
     - Clearing ``RUN`` during marker wait or capture aborts at once with
       the tables kept.
     - The stop run, with the observation stream off.
   * - S5 tap order and gain packing
     - The frame did not say which 64 taps are sent, nor how the 32-bit
       correction fills the 36-bit gain word.
     - medium
     - Taps n = -32 to 31 in ascending order with the window centred on
       n = 0, and the gain word in the taps' Q2.16 format.
     - ``test=workload`` frame bit-exact against the model.

Clock and tie plan of release 1.1
---------------------------------

The plan for the clock tree, the shared ties, the scan-enable tree and the
decoupling (Plan, sections Cell count and Clock tree) was read, with its
scripts, before the first whole run of release 1.1. Most findings were shown
by running the scripts on copies of the first build's databases, the rest by
reading. The first build of the release (build-1) stopped at the routing stage on
finding C1.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 26 18

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1 fill over decaps
     - ``filler_placement`` right after ``insert_decap`` works on a stale
       site map. It put 81,065 fill cells over 15,986 decaps, and detailed
       placement stopped with 17,685 overlaps (DPL-0033).
     - high
     - ``check_placement`` between the two commands.
     - The routing stage of build-2 (Release 1.1 runs).
   * - C2 tree buffers unclassified
     - The scan-enable tree's buffers (``fanout_scan_en_*``) matched no name
       of ``flow/cell_classes.tcl``, which stopped on 751 unclassified cells.
     - high
     - The class table takes ``fanout_`` as fanout repair.
     - The cell-class check of rec11.
   * - C3 scan-enable timing
     - The plan said sign-off times the scan-enable tree in the shift mode.
       Sign-off holds ``scan_en`` constant in both modes, so only the flow's
       functional constraints time it.
     - medium
     - Plan corrected, with the tightest budget (``clk_cfg`` pins, about
       3.1 ns).
     - Plan, section Fanout trees.
   * - C4 reset nets
     - The plan said reset nets get planned trees. Global placement's
       timing-driven passes buffer them before the hook runs, so only
       ``scan_en`` is left with more than 8 sinks.
     - low
     - Plan corrected. The saving is 942 - 751 = 191 buffers.
     - Plan, section Fanout trees.
   * - C5 tree buffers on macros
     - 14 scan-enable buffers had their centroid on a macro or its halo and
       were legalized up to 125 um away.
     - low
     - A centroid on a macro or its halo moves to the nearest side outside.
     - The placement stage of build-2 (Release 1.1 runs).
   * - C6 scan-enable driver
     - The ``sg13g2_buf_1`` port buffer drives the tree's two top buffers
       across half the die, with 1.8 ns of slew at slow after placement.
     - low
     - The driver of a planned tree becomes a ``sg13g2_buf_8``.
     - The placement stage of build-2 (Release 1.1 runs).
   * - C7 SRAM pins apart
     - Two SRAM trunks were tapped by their latest pin only. ``u_ref_bank1``
       arrived 0.77 ns before the register mean instead of about 0.5, the
       SRAM pins spread over 0.33 ns, and the trunks drove 2 and 6 branches.
     - medium
     - A root buffer for each macro, tapped for that macro, and FLW-0986
       also on a pin more than 0.25 ns early.
     - The tree stage of build-2 (Release 1.1 runs).
   * - C8 SRAM input setup
     - The plan said about 5 ns of SRAM input setup is spare. At the tree
       stage the worst SRAM input kept 1.45 ns (``u_ref_bank0`` ``B_DIN``).
     - medium
     - Plan corrected, and the early side of the SRAM pins bounded (C7).
     - Sign-off of rec11.
   * - C9 root location
     - Trunk and tap buffers went to the last load of the port net, the gate
       trunk, 190 um from the register stages, so the stage nets were not
       short.
     - low
     - Tap buffers go to the first register stage, and the stage fails unless
       the port net drives exactly the gate trunk and one tree root.
     - The tree stage of build-2 (Release 1.1 runs).
   * - C10 balance after the SRAM edits
     - ``u_lane0_gate`` ended 0.076 ns before the register mean after the
       SRAM edits, and nothing reported it.
     - low
     - The gate balance runs again after the SRAM edits, and a branch more
       than 0.07 ns from the mean is reported (FLW-0996).
     - The tree stage of build-2 (Release 1.1 runs).
   * - C11 long trunk nets
     - The port net (1,042 um, driven by the chip's ``sg13g2_buf_4``), the
       gate trunk (1,056 um) and the SRAM trunk (1,317 um) have no repeater.
       The stream 0 capture gate's clock slew came to 0.126 ns at typical
       against the 150 ps limit.
     - medium
     - Gate taps and SRAM roots are ``sg13g2_buf_16``, and each SRAM has its
       own root. The port net and the gate trunk are left as they are.
     - Sign-off's clock slew check of rec11.
   * - C12 cell count in the plan
     - The plan gave about 742 clock cells in all. The tree stage had 884
       clock buffers on ``clk_dsp``.
     - low
     - Plan corrected: 742 is the floor of the buffers before the plan's own
       trunks, gates and SRAM branches.
     - Plan, section Clock tree.
   * - C13 register taps
     - The buffer given to a register on an upper net copied the net's
       driver, so 10 ``sg13g2_buf_16`` drove one register each.
     - low
     - Such a register gets a ``sg13g2_buf_4``.
     - The tree stage of build-2 (Release 1.1 runs).
   * - C14 unused procedures
     - Three procedures of an earlier draft of the tree edits were left
       unused.
     - low
     - Removed.
     - ``flow/clock_tree_edits.tcl``.
   * - C15 decap units
     - ``insert_decap`` reads picofarads. The values were given in farads,
       so the log read a total of 0. The count was right, since both numbers
       scaled alike.
     - low
     - Target and cell values in pF.
     - The routing stage of build-2 (Release 1.1 runs).
   * - C16 decap target
     - The 500 pF target had no stated basis, and the decaps sit FIRM where
       the ECO's buffers also need room.
     - low
     - Plan states the basis: about the capacitance switched in one cycle.
     - Plan, section Decoupling, and the ECO stages of rec11.
   * - C17 tie figures
     - The plan's tie figures used the bound of 785. The first build had 979
       ties, 748 on resets, 230 on SRAM pins and one on other inputs.
     - low
     - Plan corrected.
     - Plan, section Tie cells.

FLW-0987, which stops the tree stage when a register is left on an upper
clock net, cannot fire once the edit before it has run, since that edit moves
every such register. It stays as a guard on the edit itself.

Spare and clock-entry plan of release 1.2
-----------------------------------------

The plan for the spare cells, the clock entry and the port budgets (Plan,
sections Spare cells and Clock tree) was read against the flow before any
of it was written, which found S1 to S5, and the written plan and its
scripts were then read again before the first whole run, which found R1 to
R7. The second reading ran the scripts on copies of the first build's
(build-3) placed database and of release 1.1's databases.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 26 18

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1 trial judged too narrowly
     - A metal-only trial judged by timing alone, on the first ECO round's
       database, would say nothing of the block that sign-off judges, nor of
       the base layers, antennas, DRC or LVS after the change.
     - high
     - The trial runs on a copy of the second ECO round's database and is
       judged with ``--only frozen,routing,antenna,electrical,slack,drc,lvs``,
       ``frozen`` keeping the base layers.
     - The spare trial (Release 1.2 runs).
   * - S2 spares held before they are joined
     - ``global_connect`` skips a ``dont_touch`` cell, and the tie sharing
       cannot reconnect one, so spares held when created would keep floating
       supplies and their first ties.
     - high
     - The gates are held only at the end of the placement hook, after the
       tie sharing, the stitching and ``global_connect``.
     - The spare check of the placement stage.
   * - S3 unchained flip-flops passing
     - ``scan_shift.py`` listed flip-flops in no chain but passed, so a spare
       left out of the chains would go unseen.
     - medium
     - Any flip-flop in no chain fails.
     - The scan check seen to fail (Verification).
   * - S4 top of the tree after the entry
     - The tree edits took the net named ``clk_dsp`` as the top of the
       tree. Behind an entry buffer that net drives one cell, and the edits
       would stop (FLW-0994) or hang the gates on the port.
     - high
     - The edits take the entry's last net as the top, and the stage stops
       with FLW-0977 unless the port drives the entry buffer alone.
     - The tree stage of build-3.
   * - S5 spares budgeted in area
     - A budget of spare area says nothing of the ceiling in cells, which
       the ties of the spares also count against.
     - medium
     - The spares and their ties are classes of their own, budgeted in
       cells at the placement stage and counted apart from the 46,500.
     - The cell classes of rec12.
   * - R1 held spares refused
     - The trial reconnects held spare gates, which OpenDB refuses
       (ODB-0370 and ODB-0369), so ``make spare-trial`` could not finish.
     - high
     - The trial, as any metal-only change, releases each spare it takes.
     - The spare trial.
   * - R2 late gate behind a repeater
     - The trunk repeater in front of the distant ``u_tap_out`` gate made
       its registers 0.13 to 0.15 ns late at slow, and the tree plan could
       only delay early gates. The register spread at the tree stage was
       0.377 ns.
     - medium
     - The trunk takes the entry one stage above the top, and a late gate
       takes a tap of its own on the entry. FLW-0996 stays a warning, since
       ``flow/check_targets.py`` holds the skew at sign-off.
     - The tree stage of build-3 (spread 0.222 ns) and the targets check of
       rec12.
   * - R3 ``clk_cfg`` spares by chance
     - The ``clk_cfg`` flip-flops went to register port groups, whose number
       followed what the cover left over. One run had one such flip-flop.
     - medium
     - They go to the four groups nearest the ``clk_cfg`` registers, and
       the spare check fails with fewer than four.
     - The spare check seen to fail with five required on build-3's
       placement.
   * - R4 views change
     - The ``clk_dsp`` pin load falls to a buffer's input and the latencies
       change, so the committed views no longer match. The ``clk_cfg`` port
       budget's reference register can be a spare flip-flop.
     - medium
     - New views from the record run. A spare flip-flop is clocked like any
       register, so it may serve as the reference.
     - The rebuilt check of clean-9.
   * - R5 checks after a change
     - Once a change takes spares, the spare check would fail them, and a
       spare tie left without loads would fit no cell class.
     - low
     - ``SPARE_USED`` names the spares a change has taken, and a spare tie
       without loads stays in its class.
     - The spare check and the cell classes on the trial's database.
   * - R6 trial paths unchecked
     - The trial's new path from a register through a NAND2 into a spare
       flip-flop, and its rerouted nets, were reported by nobody before
       sign-off.
     - low
     - The trial reports the new paths on the global route and the antenna
       count after routing, and sign-off judges slack and antennas.
     - The spare trial.
   * - R7 plan and code apart
     - The plan still hung the gate trunk on the top net, and the entry nets
       were found by a fixed name.
     - low
     - Plan corrected, and the entry's last buffer is kept by name when the
       entry is built.
     - Plan, section Clock tree.

Metal-only change of release 1.3
--------------------------------

The plan for the accumulator saturation flag and the revision in ``ID``,
made by metal only on release 1.2's spare cells (Plan, section Metal-only
change of release 1.3), was read against the RTL, the flow and spare
scripts, the sign-off configuration and the records of release 1.2 before
any of it was written, which found E1 to E5. Writing the change found F1
and F2, its runs F3 and F4, and its sign-off F5.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 26 18

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1 one configuration for two designs
     - ``signoff/alc.toml`` names its design description and ``[files]``,
       and an included sign-off file cannot be overridden. A configuration
       that included it could not name the patched design, so the bench,
       coverage, mutants and the ``rtl`` check would judge the frozen RTL,
       which differs from the changed layout in ``ID`` bits 1:0 and
       ``STATUS`` bit 2.
     - high
     - What both share moves to ``signoff/alc.common.toml``.
       ``signoff/alc.toml`` and ``signoff/alc_eco1.toml`` each name their
       own design description, ``[files]`` and ``[[rebuilt]]``.
     - Sign-off of ``alc`` and ``alc-eco1`` in the release run, and of
       ``alc-eco1`` with ``--only lock,design,bench`` in ``make test``.
   * - E2 flag beside the accumulators
     - With the flag beside the bin update, both the clear and the read
       cross 1.2 to 1.8 mm to the register port, about 300 fF on a
       ``sg13g2_sdfrbpq_1`` output and two or three repeaters a net from
       groups that hold one buffer each.
     - high
     - The flag is a ``clk_dsp`` spare flip-flop beside the register port.
       Only the set term crosses, first registered in a spare flip-flop
       beside the bin update and then repeated by spare buffers.
     - ``electrical``, ``antenna`` and ``slack`` of ``alc-eco1``.
   * - E3 critical path
     - Bits 24:23 and 49:48 of ``acc_q`` drive the ``sat24`` select into
       ``divide24`` and on to ``step_shift_q`` and ``step_round_q``, the
       worst setup path before the timing ECO. A load or a split there can
       take much of the setup margin while only the new paths are reported.
     - high
     - The select nets are tapped at the net of their function with the
       most setup slack and a free load, and the worst path through every
       touched net is reported before and after the change.
     - The table of the change's record (Release 1.3 runs).
   * - E4 decode and count
     - ``ID_VALUE`` is folded into the read logic and ``STATUS`` drives
       nothing into bit 2, so the change seemed to need a new decode of
       ``hold_addr[15:2]`` of about 20 cells against one NAND2, NOR2, XOR2
       and buffer a group.
     - high
     - ``ID`` changes by an XOR2 on read data bits 1 and 0 under the ``ID``
       decode, one decode serves ``ID``, the ``STATUS`` read and the clear,
       and the spares are counted by group against the groups within
       150 um before the script is written.
     - The spare list of the plan and the spare check with ``SPARE_USED``
       on the changed block.
   * - E5 update iterations and coverage
     - The accumulator is written with 0 on an update iteration while the
       sum still saturates, and the one saturating case saturates I upward
       only, so Q, downward saturation, a set with a clear and a write of 0
       went untested.
     - medium
     - Every saturated sum of a bin pass sets the flag, update iterations
       included. The bench reads, clears during and after the next bin
       pass, writes 0, and adds a case that saturates Q downward with a
       clear timed onto a set.
     - The patched bench in ``make test``, and its mutants in the release
       run.
   * - F1 decodes already present
     - The read logic of the synthesized block already holds nets that
       decode word 0 (``ID``) and word 2 (``STATUS``) of ``hold_addr[15:2]``,
       in both polarities, so a new decode would have duplicated them.
     - low
     - The change finds those nets by their function on all 16,384 word
       addresses and takes them, splitting a copy at the fanout limit by a
       spare buffer, so it needs no decode cells.
     - The change's record (Release 1.3 runs).
   * - F2 no single read data net
     - Synthesis merged the write-zero select into the last gate of read
       data bits 0 and 2, so neither bit has a net that carries the read
       word alone.
     - low
     - The change tries each gate input in the fan-in of the hold register
       that no handshake or write-enable register reaches, nearest first,
       and takes the first at which the XOR2 (or, for bit 2, an AND-OR
       term) gives the required function of the hold register's input.
     - The function checks of the change (FLW-0992), seen to fail on a
       wrong connection.
   * - F3 long new wires
     - The clamp register beside the I sum took ``bin_valid_q[4]`` from
       870 um away into an a21o input, an antenna ratio of 614 against 200,
       and no diode may be added.
     - high
     - The terms join on the way up the bin update's column, and every new
       connection over 300 um is repeated by spare buffers.
     - The antenna count of the change and ``antenna`` of ``alc-eco1``.
   * - F4 function checks without reads
     - The change's function checks ran on every word address, so ``ID``
       and ``STATUS`` each held one pattern of 16,384 and a read of them
       almost none. Two wrong layouts passed them and failed sign-off's
       ``equiv`` and ``gatesim``.
     - high
     - Dense patterns for the register port, decode copies chosen on every
       word address, and at least 64 patterns for each change (FLW-0995).
     - FLW-0992 on both wrong layouts, and ``equiv`` and ``gatesim`` of
       rec13.
   * - F5 merged register without a partner
     - Synthesis merges the sequencer's ``issue_ext_a1`` into
       ``issue_tag1[0]``. Once the RTL gains the flag's two registers, the
       ``rtl`` check of ``alc-eco1`` finds no partner for ``issue_ext_a1``
       and reports ``u_lane1.ext_a_q[1]`` and ``u_twiddle_rom.mode_q[1]`` as
       different, on the changed layout and on the patched synthesis alike,
       while release 1.2's RTL against its own netlist passes. Release 1.3
       stood open on it.
     - high
     - The change's RTL drives ``issue_ext_a1`` from ``issue_tag1[0]``, one
       register as the netlist has it. ``signoff/checks/merged_registers.ys``
       proves the pair equal in every cycle of release 1.2's RTL and the
       rewritten sequencer equal to release 1.2's with that register
       replaced. The layout is unchanged.
     - ``rtl`` of ``alc-eco1`` in the release run of 1.3.1, and the proof in
       ``make test``.
