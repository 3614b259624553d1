Interface
=========

The block ``alc`` has two sample input streams, one tap output stream and a
register port. Everything except the register port shell runs on ``clk_dsp``.
The arithmetic behind every value named here is given in the plan, under
Arithmetic. This page gives what can be seen at the ports and registers.

Ports
-----

=================  =====  ======  =========  ==========================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ==========================================
``clk_dsp``        in     1                  datapath clock, 140 MHz
``clk_cfg``        in     1                  register port clock, 50 MHz, asynchronous
``rst_dsp_n``      in     1                  ``clk_dsp`` domain reset, active low
``rst_cfg_n``      in     1                  ``clk_cfg`` domain reset, active low
``obs_valid``      in     1       clk_dsp    observation beat valid
``obs_marker``     in     1       clk_dsp    first beat of a signal period
``obs_data``       in     256     clk_dsp    eight observation samples
``ref_valid``      in     1       clk_dsp    reference beat valid
``ref_marker``     in     1       clk_dsp    first beat of a signal period
``ref_data``       in     256     clk_dsp    eight reference samples
``tap_valid``      out    1       clk_dsp    tap beat valid
``tap_ready``      in     1       clk_dsp    sink accepts the beat
``tap_last``       out    1       clk_dsp    gain word, last beat of a frame
``tap_data``       out    36      clk_dsp    tap or gain word
``cfg_req``        in     1       clk_cfg    transfer request
``cfg_we``         in     1       clk_cfg    1 for a write, 0 for a read
``cfg_addr``       in     16      clk_cfg    byte address
``cfg_wdata``      in     32      clk_cfg    write data
``cfg_ack``        out    1       clk_cfg    transfer done, one cycle
``cfg_rdata``      out    32      clk_cfg    read data, valid with ``cfg_ack``
``scan_en``        in     1                  scan shift enable
``scan_mode``      in     1                  test mode, bypasses the reset synchronizers
``scan_in``        in     8                  scan chain inputs
``scan_out``       out    8                  scan chain outputs
=================  =====  ======  =========  ==========================================

All resets are asserted asynchronously and released through a two-stage
synchronizer of their own domain. In functional use ``scan_en`` and
``scan_mode`` are held at 0.

Sample format
-------------

A sample is a complex number with 16-bit two's complement I and Q, packed as
{Q, I} with I in bits 15:0. A stream beat holds eight consecutive samples of
the signal, sample j of the beat in bits 32j+31 to 32j. The same packing holds
in every memory word.

Sample streams
--------------

Each stream transfers a beat on every rising edge of ``clk_dsp`` where its
valid is high. There is no backpressure, and a beat is accepted on every
cycle. The marker is high on the first beat of each 512-sample period. Beats
with valid low carry nothing and are skipped.

An iteration starts capture once the block is running (``CONTROL.RUN``) and
its tables are initialized. Each stream then waits for a valid beat with its
marker high. That beat is beat 0, and the stream captures exactly 256 valid
beats from it, counted c = 0 to 255. The marker of beats after beat 0 is not
read. In beat c the stream keeps samples 2p and 2p+1 of the beat, with
p = c div 64, and these are signal samples n = 8(c mod 64) + 2p and n + 1. After
four periods all 512 samples n of one period are held. The two streams wait
and capture independently, so their markers may arrive at different cycles.
Capture ends when both streams hold 256 beats.

The first captured beat of an iteration is the earlier of the two beat 0s (or
both, on the same cycle). The block then copies the shadowed registers and
counts the iteration as started (section Registers gives the edge).

The signal must be periodic with period 512 samples over the four captured
periods. The block does not check this.

Tap stream
----------

The tap stream is a valid/ready stream. A beat transfers on a rising edge of
``clk_dsp`` where ``tap_valid`` and ``tap_ready`` are both high. While
``tap_valid`` is high and ``tap_ready`` low, ``tap_valid``, ``tap_last`` and
``tap_data`` hold. ``tap_ready`` may change in any cycle, and every pattern
of ``tap_ready`` gives the same beats in the same order.

A tap frame follows each iteration that updates the correction table. It has
65 beats:

=======  ==============  ===============================================
Beat     ``tap_last``    ``tap_data``
=======  ==============  ===============================================
0 to 63  0               tap h(n) for n = beat - 32, so n = -32 to 31
64       1               gain word
=======  ==============  ===============================================

A tap beat is {Q[17:0], I[17:0]} with I in bits 17:0. Tap n = 0, the main
tap, is beat 32. With ``CONTROL.TAP_SHIFT`` = 0 taps are in Q2.16, so 1.0 is
65,536, and a flat unity correction gives beat 32 = 65,536 + 0j and every other
beat 0. Each increment of ``TAP_SHIFT`` doubles every tap and the gain word
(one fewer integer bit), with saturation.

The gain word is the correction of bin ``REF_BIN`` after this iteration's
update, in the same format as the taps: I and Q are the 16-bit Q2.14
correction values, sign-extended to 18 bits, shifted left by 2 + ``TAP_SHIFT``
and saturated to 18 bits.

The iteration ends when the gain word has transferred. A sink that holds
``tap_ready`` low stalls the block. ``tap_valid`` falls at once when
``rst_dsp_n`` is asserted, so a reset can cut a frame before its
``tap_last``. The sink must clear its beat count with the same ``rst_dsp_n``,
or discard a frame that ends without ``tap_last``.

Register port
-------------

A transfer begins on a rising edge of ``clk_cfg`` where ``cfg_req`` is high
and the port is idle. The port then samples ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``. The master holds ``cfg_req`` high and the other inputs stable
until it samples ``cfg_ack`` high. ``cfg_ack`` is high for exactly one cycle
per transfer, and ``cfg_rdata`` holds the read data in that cycle (0 for a
write). ``cfg_rdata`` is 0 whenever ``cfg_ack`` is low. Each transfer is
acknowledged exactly once.

A transfer crosses to ``clk_dsp`` by a four-phase level handshake through
two-stage synchronizers, and the read or write is performed in one
``clk_dsp`` cycle, whole. Outside resets, ``cfg_ack`` rises at the third or
fourth ``clk_cfg`` edge after the start edge, or the fifth where a
synchronizer resolves late. The next transfer can start at the fourth or
fifth ``clk_cfg`` edge after the edge that raises ``cfg_ack``, or one edge
later where a synchronizer resolves late, and a master that keeps ``cfg_req``
high starts it there. Back-to-back transfers are thus acknowledged seven to
nine ``clk_cfg`` cycles apart, or more where a synchronizer resolves late.
Section Resets gives the wait after a reset.

Addresses are byte addresses. Bits 1:0 of ``cfg_addr`` are ignored. A read of
an address not listed returns 0, and a write to it, or to a read-only
register, changes nothing.

Registers
---------

======  ===============  ======  ============  =====================================================
Offset  Name             Access  Reset         Fields
======  ===============  ======  ============  =====================================================
0x00    ``ID``           RO      0x414C4301    constant
0x04    ``CONTROL``      RW      0x00000400    [0] RUN, [5:4] TAP_SHIFT, [11:8] UPDATE_LOG2
0x08    ``STATUS``       RO      see below     [0] INIT_BUSY, [1] ACTIVE, [6:4] PHASE
0x0C    ``TONE_POWER``   RW      0x00004000    [15:0] target, two's complement
0x10    ``STEP``         RW      0x00000005    [3:0] update shift
0x14    ``REF_BIN``      RW      0x00000000    [8:0] bin of the gain word
0x18    ``XSPEC_SHIFT``  RW      0x00000006    [4:0] cross-spectrum shift
0x1C    ``THRESHOLD``    RW      0x00000000    [16:0] least bin magnitude that is levelled
0x20    ``DELAY``        RO      0x00000000    [8:0] integer delay from the last alignment
0x24    ``PEAK``         RO      0x00000000    [31:0] squared magnitude at that delay
0x28    ``ITERATION``    RO      0x00000000    [15:0] completed, [31:16] started
0x2C    ``PORT_STATUS``  RW1C    0x00000000    [0] CUT: a transfer was cut by a ``clk_dsp`` reset
======  ===============  ======  ============  =====================================================

Bits not listed read 0. Every register except ``PORT_STATUS`` is in the
``clk_dsp`` domain and is cleared by ``rst_dsp_n``. ``PORT_STATUS`` is in the
``clk_cfg`` domain and is cleared by ``rst_cfg_n``. Writing 1 to ``CUT``
clears it.

``CONTROL.RUN`` set to 1 starts iterations once the init pass is over, and
they repeat while it stays 1. Set to 0 during marker wait or capture, up to
the edge after the one that samples the last captured beat, it aborts the
iteration at once, with the accumulators, the correction table, ``DELAY``,
``PEAK`` and the completed count unchanged. Set to 0 later in an iteration,
it takes effect when that iteration ends, after the gain word of a tap frame.
``RUN`` is read when the iteration ends, so a 1 written again before then
lets the iterations go on. ``UPDATE_LOG2`` sets the update interval to
2^UPDATE_LOG2 iterations, and values above 8 act as 8, so the reset value
gives an update every 16th iteration. A read returns the value written.
Intervals above 128 iterations let a persistent error reach the 24-bit
saturation of the accumulators.

``STATUS.PHASE`` is 0 idle, 1 init pass, 2 marker wait or capture, 3 forward
transforms, 4 bin pass, 5 inverse transforms and alignment result, 6 tap
frame. ``STATUS.INIT_BUSY`` is 1 during the init pass and ``STATUS.ACTIVE``
is 1 from the start of marker wait to the end of the iteration. The reset
value of ``STATUS`` is 0x00000011 (init pass).

``TONE_POWER``, ``STEP``, ``REF_BIN``, ``XSPEC_SHIFT``, ``THRESHOLD``,
``TAP_SHIFT`` and ``UPDATE_LOG2`` are shadowed: each iteration uses a copy
of them, which is taken at the second rising edge of ``clk_dsp`` after the
edge that samples the first captured beat, so a write performed at an earlier
edge is seen by that iteration, and one performed at that edge or later is
not.

``DELAY``, ``PEAK`` and the completed count of ``ITERATION`` change together,
in one cycle, when the alignment of an iteration ends. The started count
changes at the edge of the copy, including for an iteration that is later
aborted. Both counts wrap at 65,536.

Iteration
---------

After each release of ``rst_dsp_n`` the block runs an init pass of 256 cycles
that writes 0 into every accumulator and unity (I = 0x4000, Q = 0) into every
correction. ``DELAY`` is then 0. An iteration has these phases: marker wait
and capture, forward transforms of both buffers, the bin pass, the alignment
transform, with the correction transform on an update iteration, and on an
update iteration the tap frame. The iteration with completed count i before
it is an update iteration when (i + 1) is a multiple of the update interval.
The next iteration's marker wait starts within two cycles after the previous
iteration ends, so a marker beat that arrives a few cycles after the gain word
has transferred can already start the next capture.

Where requests meet
-------------------

=======================================  ==========================================================
Case                                     Outcome
=======================================  ==========================================================
Register write during an iteration       Shadowed registers: seen from the next iteration that
                                         starts after the write. ``CONTROL.RUN``: as stated above.
Read of ``DELAY``, ``PEAK``,             Values of one iteration, never a mix.
``ITERATION`` while they change
``RUN`` cleared during a tap frame       The frame completes with ``tap_last``, then idle.
``RUN`` cleared during capture           Aborted at once, tables kept, no tap frame.
``RUN`` set during the init pass         The first marker wait starts when the init pass ends.
Marker on a beat other than beat 0       Ignored.
``rst_dsp_n`` during a tap frame         ``tap_valid`` falls at once, no ``tap_last``, the frame
                                         is lost. The next frame is complete.
``rst_dsp_n`` during a transfer          If the read or write was performed before the port shell
                                         sees the reset, up to three ``clk_cfg`` cycles after its
                                         assertion, the transfer is acknowledged normally. Otherwise
                                         it is answered after the reset ends with ``cfg_ack``, read
                                         data 0, and ``CUT`` set, and nothing is performed. In both
                                         cases the reset returns every ``clk_dsp`` register to its
                                         reset value, so no write survives it.
``cfg_req`` while ``rst_dsp_n`` is low   A request that starts before the shell sees the reset is
                                         cut as above. A later one waits and is performed after the
                                         reset ends, and ``CUT`` is not set.
``rst_cfg_n`` during a transfer          No ``cfg_ack`` is given. The read or write is either
                                         performed whole, at most three ``clk_dsp`` cycles after the
                                         assertion, or not at all.
Both resets together                     Both sides return to reset values. No transfer is
                                         performed after both resets are asserted.
Transfer with ``CUT`` write-1            ``CUT`` is cleared unless a cut happens in the same
                                         cycle, in which case it stays set.
=======================================  ==========================================================

Resets
------

Each reset must stay low for at least 100 ns, with both clocks running. That
covers the two-stage synchronizers of both domains and the handshake. A
shorter pulse is not supported.

``rst_dsp_n`` alone returns every ``clk_dsp`` register to its reset value,
drops ``tap_valid`` at once and aborts the iteration. The accumulators and the
correction table are rewritten by the init pass after the release. The
register port keeps working. A transfer that was in flight is answered after
the reset ends, as the table above gives.

``rst_cfg_n`` alone returns the port shell to idle and clears ``CUT``. The
iteration goes on. ``cfg_ack`` is 0 during the reset.

The first ``clk_cfg`` cycle after ``rst_cfg_n`` rises may already carry
``cfg_req``. The transfer then starts about five ``clk_cfg`` cycles later,
once the shell's own reset synchronizer has released and it sees the
``clk_dsp`` side up again. After ``rst_dsp_n`` a request waits likewise until
the shell sees the ``clk_dsp`` side up. ``PORT_STATUS`` accesses cross to
``clk_dsp`` like every other, so they also wait during ``rst_dsp_n``.

In ``scan_mode`` the reset synchronizers are bypassed, so the tester drives
the internal resets directly.
