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
     - Shadow copies loaded at the first captured beat of each iteration,
       and a readable iteration count.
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
