Plan
====

Craiova-ALC is the closed-loop flatness leveler of a dual-channel vector
signal generator. One instance serves each RF output. During calibration the
generator plays a 512-sample periodic multitone with equal tone magnitudes.
The block captures the observation receiver's output and the reference
signal, measures the response in every bin, and rewrites the signal path's
equalizer through a stream of 64 complex taps and a gain word.

The block ``alc`` is hardened flat on IHP SG13G2 at 140 MHz. It holds two
butterfly lanes, a shared twiddle ROM, the bin update, the alignment search,
the tap output, the register port and eight SRAM macros.

Arithmetic
----------

This section defines every value that the block computes. The reference
model and the RTL follow it bit for bit.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

rhe(x, s) divides the integer x by 2^s and rounds half to even. With
q = floor(x / 2^s) and r = x - q 2^s, the result is q + 1 when r > 2^(s-1), or
when r = 2^(s-1) and q is odd, and q otherwise. rhe(x, 0) = x.

satN(x) clamps x to the N-bit two's complement range.

Complex products are formed exactly. For a = (ar, ai) and b = (br, bi),
a b = (ar br - ai bi, ar bi + ai br).

Twiddle factors
~~~~~~~~~~~~~~~

The quarter-wave table holds T(i) = round(32768 sin(2 pi i / 512)) for
i = 0 to 128, with T(128) = 32768. For m = 0 to 511, with q = m div 128 and
r = m mod 128:

=====  ===============  ===============
q      C(m)             S(m)
=====  ===============  ===============
0      T(128 - r)       T(r)
1      -T(r)            T(128 - r)
2      -T(128 - r)      -T(r)
3      T(r)             -T(128 - r)
=====  ===============  ===============

W(m) = (C(m), -S(m)) is exp(-j 2 pi m / 512) in Q1.15, and its conjugate
W*(m) = (C(m), S(m)). Both parts are 17-bit two's complement.

Butterfly
~~~~~~~~~

Both transforms use one butterfly. With inputs u and v (16-bit I and Q) and a
twiddle w, t = v w, and the outputs are

  u' = (sat16(rhe(2^15 ur + tr, 16)), sat16(rhe(2^15 ui + ti, 16)))

  v' = (sat16(rhe(2^15 ur - tr, 16)), sat16(rhe(2^15 ui - ti, 16)))

which is (u + w v) / 2 and (u - w v) / 2 rounded half to even.

Forward transform
~~~~~~~~~~~~~~~~~

A buffer holds position p = 0 to 511 in bank parity(p) (the XOR of all nine
bits of p) at row p div 2. The forward transform takes the samples in natural
order, x(n) at position n, and leaves bin k at position bitrev9(k). It has nine
stages s = 1 to 9. In stage s the span is h = 2^(9-s), and butterfly b = 0 to
255 takes positions

  p0 = (b div h) 2h + (b mod h), p1 = p0 + h

with twiddle W(e), e = bitrev(s-1, b div h) h, where bitrev(k, g) reverses the
k low bits of g (and is 0 for k = 0). u is position p0 and v position p1, and
the outputs are written back to the same positions. The result is
X(k) = (1/512) sum x(n) W(nk mod 512), rounded at each stage.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse transform takes bin k at position bitrev9(k) and leaves the time
sequence in natural order. In stage s = 1 to 9 the span is h = 2^(s-1), and
butterfly b takes

  p0 = (b div h) 2h + (b mod h), p1 = p0 + h

with twiddle W*(e), e = (b mod h) 2^(9-s). The result is
y(n) = (1/512) sum Y(k) W*(nk mod 512), rounded at each stage.

The butterflies of one stage are independent, so their order within the stage
is free. Every butterfly of a stage is written before any butterfly of the
next stage reads.

Capture
~~~~~~~

Capture writes signal sample n of the observation stream to position n of the
observation buffer, and likewise for the reference stream and buffer. The
selection of samples from the beats is given in the interface description.

Bin pass
~~~~~~~~

After the forward transforms, O(k) and R(k), the observation and reference
spectra, are at position bitrev9(k) of their buffers. The bin pass takes
k = 0 to 511 in order. The shadowed registers are written here in capitals,
and d is the delay held in ``DELAY`` at the start of the iteration.

1. Cross-spectrum: P = O(k) conj(R(k)) exactly, and
   C = (sat16(rhe(Pr, XSPEC_SHIFT)), sat16(rhe(Pi, XSPEC_SHIFT))).
   C is written to the observation buffer at position bitrev9(k).
2. Rotation by the delay: with e = (k d) mod 512, D = C W*(e) exactly, and
   A = (sat16(rhe(Dr, 15)), sat16(rhe(Di, 15))).
3. Error: when ``|Ar| + |Ai| < THRESHOLD`` the error is E = 0. Otherwise
   E = (TONE_POWER - Ar, -Ai), with ``TONE_POWER`` read as a 16-bit two's
   complement number.
4. Accumulation: N = (sat24(Mr + Er), sat24(Mi + Ei)), where M is the
   accumulator of bin k.
5. On an update iteration: G = (sat16(Fr + rhe(Nr, STEP)),
   sat16(Fi + rhe(Ni, STEP))), where F is the correction of bin k. The
   correction becomes G and the accumulator 0. On other iterations the
   accumulator becomes N and the correction stays F.
6. On an update iteration, the new correction G is also written to the
   reference buffer at position bitrev9(k), and G of bin ``REF_BIN`` becomes
   the gain word.

Accumulators are {Q[23:0], I[23:0]}. Accumulator and correction k are in bank
k mod 2 at row k div 2.

Alignment
~~~~~~~~~

The inverse transform of the observation buffer gives c(n), the circular
cross-correlation of the two captures. Its squared magnitude
m(n) = cr(n)^2 + ci(n)^2 is searched for the largest value, and the smallest
n among equal largest values becomes the new ``DELAY``, with m of it in
``PEAK``. The new delay is used by the next iteration's bin pass.

Taps
~~~~

On an update iteration the inverse transform of the reference buffer gives
the impulse response h(n) of the new correction, in Q2.14. The window is
wr(n) = floor((32768 + C(8n mod 512)) / 2) for n = -32 to 31, a raised cosine
in Q1.15 with wr(0) = 32768 and wr(-32) = 0. Tap n is

  (sat18(rhe(hr(n mod 512) wr(n), 13 - TAP_SHIFT)),
  sat18(rhe(hi(n mod 512) wr(n), 13 - TAP_SHIFT)))

Formats
~~~~~~~

=====================  ===========  ========================
Quantity               Format       1.0
=====================  ===========  ========================
samples, spectra       Q1.15        not reached
twiddles, window       Q1.15, 17 b  32,768
correction             Q2.14        16,384
taps, gain word        Q2.16        65,536 (``TAP_SHIFT`` 0)
accumulators           integer      24-bit
=====================  ===========  ========================

Unity correction is 16,384, so a bin can be raised by up to 6 dB before the
correction saturates at 32,767.

The forward transform scales by 1/512, so a full-scale constant-envelope
multitone with a tone in every bin gives about 1,448 per bin. The
cross-spectrum product is then near 2^21, and an ``XSPEC_SHIFT`` of 6 keeps it
near 2^15. Software chooses ``XSPEC_SHIFT`` from the stream level so that C
keeps most of its 16 bits, and sets ``TONE_POWER`` in the same scale.

Loop gain
~~~~~~~~~

The correction update closes a first-order loop per bin. Its gain is about
2^UPDATE_LOG2 2^-STEP A / 16384, where A is the rotated cross-spectrum of the
bin at unity correction. The reset values (an update every 16th iteration,
``STEP`` 5, ``XSPEC_SHIFT`` 6, ``TONE_POWER`` 0x4000) give a gain between 0.5
and 0.9 for a full-scale multitone, so the loop settles in one or two updates.
A gain above 2 makes the error change sign at every update. The first
iteration after a reset rotates with ``DELAY`` 0, so its error enters the
accumulators with the phase slope of the true delay. The loop converges all
the same, one update later.

With an update every 16th iteration the accumulators reach at most 21 bits.
Their 24-bit saturation acts only with intervals above 128 iterations and a
persistent error near full scale.

Clocks and modes
----------------

=========  =========  =====================  ===================================
Clock      Period     Uncertainty            Domain
=========  =========  =====================  ===================================
clk_dsp    7.142 ns   0.2 ns setup, 0.05 ns  datapath, memories, register file
                      hold
clk_cfg    20 ns      0.6 ns setup, 0.05 ns  register port shell
                      hold
=========  =========  =====================  ===================================

The two clocks are asynchronous. The register port crosses between them by a
four-phase handshake of levels through two-stage synchronizers, with the
address, data and read data held stable while they are sampled. The crossing
paths are bounded by one ``clk_dsp`` period with ``set_max_delay
-ignore_clock_latency`` and have no hold check. Timing is signed off in two
modes. In ``func`` both clocks run at their own periods and ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both clocks run at 40 ns and both test pins
are 1. Both modes are timed at the slow corner (1.08 V, 125 C, maximum RC)
and the fast corner (1.32 V, -40 C, minimum RC) with 5% on-chip variation.

Memories
--------

==================  ===================================  =====  ================  ==========================
Use                 Macro                                Count  Size (um)         Read clock to output, slow
==================  ===================================  =====  ================  ==========================
Observation buffer  ``RM_IHPSG13_2P_256x32_c2_bm_bist``   2      702.8 x 137.0     5.25 to 5.39 ns
Reference buffer    ``RM_IHPSG13_2P_256x32_c2_bm_bist``   2      702.8 x 137.0     5.25 to 5.39 ns
Accumulators        ``RM_IHPSG13_1P_256x48_c2_bm_bist``   2      596.5 x 118.8     5.26 to 5.40 ns
Correction table    ``RM_IHPSG13_1P_256x32_c2_bm_bist``   2      416.6 x 118.8     5.13 to 5.26 ns
==================  ===================================  =====  ================  ==========================

The eight macros take 625,743 um2. Every macro is instantiated through a
wrapper that ties the bit masks to all ones (a mask bit of 1 enables the write
of its bit), the BIST inputs to 0 and ``A_DLY`` and ``B_DLY`` to 1. A
two-port buffer reads on port A and writes on port B.

The read path leaves little margin. Of the 7.142 ns period the slow clock to
output takes up to 5.40 ns, and the 5% derate adds 0.27 ns. Setup
uncertainty takes 0.2 ns and the capturing flip-flop's setup about 0.2 ns,
which leaves about 1.0 ns for the wire from the macro's pin to its register.
Every read therefore lands in a register with no logic in front of it, and
that register is placed beside the macro's pin edge. The inputs need 0.85 to
1.0 ns of hold at the slow corner and 0.35 to 0.4 ns at the fast one, so hold
repair adds delay cells on the 512 address, data and control inputs.

Schedule
--------

Both lanes run in lockstep on one twiddle stream. A butterfly is issued on
every cycle, its operands are read one from each bank of the lane's buffer,
and its results are written back eight cycles after the read. Each stage of a
transform is 256 butterflies followed by a drain of eight cycles, so that the
next stage never reads a position before its last write, and a transform takes
9 x 264 = 2,376 cycles. The bin pass takes one bin per cycle in natural order
through both lanes' multipliers and the bin update. The single-port
accumulator and correction banks are read and written with an odd latency, so
in every cycle one bank reads while the other writes.

====================================  ============================
Phase                                 Cycles (simulated)
====================================  ============================
Marker wait                           0 to 63
Capture                               256
Forward transforms, both buffers      2,376
Bin pass                              531
Inverse transforms                    2,376
Alignment result                      7
Tap frame, update iterations only     77 with ``tap_ready`` high
Iteration                             5,568
Iteration with taps                   5,632
====================================  ============================

The two iteration figures are the testbench's workload measurements, from one
first captured beat to the next with continuous streams and ``tap_ready``
high. The limits are 6,500 and 9,500 cycles. Gaps in the streams and a slow
tap sink lengthen an iteration, since capture waits for 256 valid beats and
the iteration ends only when the gain word has transferred.

Lanes
~~~~~

The design is built with two lanes. A single lane would run both forward
transforms and the two inverse transforms one after the other, about 8,500
cycles per iteration, which misses the 6,500-cycle limit, so one lane is not
an option for this specification. The RTL implements two lanes only and does
not read ``LANES``.

Floorplan
---------

The first synthesis of the full RTL gave 607,369 um2 of standard cells, with
the logic mapper's buffers removed and one tie cell for every constant pin,
and the eight macros take 625,743 um2. At the specification's starting
utilization of 56%, counted as cell and macro area over core area, the core
needs 2,202,000 um2. A rectangle of 1.5:1, taller than wide, gives a core of
about 1,212 x 1,817 um, which the row and site grid rounds to
1,209.12 x 1,821.96 um (56.0%). With a margin of 10.08 um for the power ring
the die is 1,229.28 x 1,843.92 um, exactly 1.5:1.

The outline has been fixed since the RTL freeze. ``flow/floorplan.py`` draws
the frozen die and core on every run, reports the starting utilization of the
synthesized netlist inside them, and stops when it lies outside 56% +- 1%, the
floorplan check's tolerance, instead of drawing another die.

The macros are placed upright, so that Metal5, which runs horizontally, can
cross them from the west inputs through the lanes to the bin update and the
east outputs. Each lane sits in a channel between the two banks of its
buffer, bank 0 turned R90 with its pins to the east and bank 1 turned MXR90
with its pins to the west. The banks are mirror images, so bit k of both
banks is at the same height, and the lane's I datapath faces the lower half
of the pin edge and its Q datapath the upper half. Every macro has a keep-out
halo of 10 um.

==================  ======================  =============  ==============================================
Region              x, y (um)               Area (um2)     Content
==================  ======================  =============  ==============================================
Observation         157 to 715, 11 to 727   399,151        lane 0, observation capture
Reference           157 to 715, 727 to      403,093        lane 1, reference capture, twiddle ROM
                    1,450
Bin update          1,010 to 1,090, 11 to   83,683         bin update, alignment search
                    1,058
North-east          872 to 1,219, 1,058 to  269,467        tap output, sequencer
                    1,833
North band          10 to 872, 1,450 to     330,312        register port, synchronizers, clock and reset
                    1,833                                  entry
==================  ======================  =============  ==============================================

The observation banks stand at the south-west, the reference banks above
them, and the accumulator and correction banks in a column at the east, with
the bin update in the channel between them. Both stream inputs enter on the
west edge and cross the outer bank on Metal5 to the capture registers. The tap
stream leaves on the east edge in the north-east region, and the register
port, scan, clocks and resets enter on the north edge. Cell densities of each
region at placement are recorded with the placement run.

Clock tree
----------

``clk_dsp`` is built by the tree builder with leaves of at most 8 sinks and
the six clock gates (``sg13g2_slgcp_1``) and the 12 SRAM clock pins on its
macro tree, so the SRAM pins stay on ungated branches. The builder balances
that tree against the registers with chains of delay buffers, which put the
SRAM clock pins at or after their read registers. ``flow/clock_tree_edits.tcl``
then takes delay buffers off the branches that reach only SRAM clock pins
until each pin arrives about 0.5 ns before the mean of the registers, which
shortens the SRAM read path and the hold at the SRAM inputs at the cost of
input setup. It also gives a register that hangs on a long upper-level net a
leaf buffer of its own, so that its clock slew stays within the limit.

After routing (clean-3, the flow's extraction, slow corner) the ``clk_dsp``
registers see 2.630 ns of insertion delay with a spread of 0.495 ns, and
the SRAM clock pins arrive 0.28 to 0.58 ns before their read registers
(fast corner: 0.16 to 0.28 ns). ``runs/clock_tree.rst`` holds the report.

Parasitics
----------

Sign-off extracts the routed block with OpenRCX and the kit's rules, with
20 ohm per cut on Via1 to Via4, and scales the capacitance by 1.12 for the
slow corner and 0.88 for the fast one. The resistance is the same at every
corner. The flow times every stage from the floorplan on with one RC set per
corner from ``flow/set_rc.tcl``, which ``flow/rc_triage.py`` generates from a
routed block and sign-off's extraction of it.

=================================  ============================================
Figure                             Source
=================================  ============================================
Metal2 to Metal5, r                least squares of sign-off's net resistance
                                   on routed length per layer and cuts per layer
Via1 to Via4, r                    the same fit, 20.1 to 20.3 ohm a cut
Metal2 to Metal5, c per corner     least squares of sign-off's net capacitance
                                   at that corner on routed length per layer
Metal1, TopMetal1, TopMetal2       technology LEF, capacitance scaled 1.12 and
                                   0.88, since the block routes no signal there
Signal and clock wire, r and c     sign-off's net totals per micron of the
                                   placement estimate's length
=================================  ============================================

The placement estimate stays kinder than sign-off on the densest datapath
nets, whose coupling no length model carries (about 0.5 ns of setup on
clean-3's block). Timing is therefore repaired once more at global route,
whose estimate reads a little below sign-off, and the final stage times the
routed block with sign-off's own extraction. ``runs/correlation.rst`` gives
the fit and the figures of each view.

RTL freeze
----------

The RTL is frozen at commit 73cf1b5: the files under ``rtl/`` and the file
list in ``design.json`` as they stand there. The outline that goes with it is
the frozen one above. The
runs up to clean-3 (``runs/``) called for no RTL change: their misses lay in
the floorplan, the power grid, the global router's view of the SRAMs, the
placement of ties and registers, the port buffers, the SRAM branches of the
clock tree and the parasitics that the ECO saw. After the freeze an RTL change needs a
reason from a report, a review or a failing test, recorded in ``runs/``.

Bit-sliced placement
--------------------

The registers of the lane and bin-update pipelines are placed bit by bit
against the SRAM pins they read or write. The buffer macros carry their data
pins at a pitch of 17.68 um, with ``A_DOUT`` and ``B_DIN`` of one bit 9.69 um
apart, and the accumulator and correction macros at a pitch of 11.24 um. A
register that carries data bit k is placed in the slice of the pin of bit k.
A slice is the two rows (7.56 um, ``SLICE_ROWS``) nearest to the pin and
reaches across the channel from the pin's macro to the macro opposite, so it
faces bit k of both banks of a pair. The rows between the slices are left to
the logic.

The slice map, ``flow/slice_map.csv``, has one line per register bit with the
header ``bus,bit,slice,depth``. ``bus`` is the register name in the
synthesized netlist (``u_lane0.rd_b0_q``), ``slice`` is the pin as
INSTANCE/PIN (``u_obs_bank0.u_macro/A_DOUT[3]``), and ``depth`` is the
position along the slice, 0 at the pin and 1 at the far side of the channel.
The map is generated by ``flow/slice_map.py`` from the synthesized netlist and
holds 1,112 registers in 288 slices.

=======================================  ========================================  ============
Registers                                Slice                                     Depth
=======================================  ========================================  ============
``rd_b0_q``, ``rd_b1_q``                 ``A_DOUT[k]`` of bank 0, bank 1            0
``op_u_q``, ``op_v_q``                   ``A_DOUT[k]`` of bank 0                    1/6
``u_a_q``, ``u_b_q``, ``u_c_q``          ``A_DOUT[k]`` of bank 0                    2/6 to 4/6
``add_u_q``, ``add_v_q``                 ``A_DOUT`` of the result bit, bank 0       5/6
``wr_b0_q``, ``wr_b1_q``                 ``B_DIN[k]`` of bank 0, bank 1             1, 0
``acc_rd0_q``, ``acc_rd1_q``             ``A_DOUT[m]`` of accumulator bank 0, 1     0
``acc_q``                                ``A_DIN[m]`` of accumulator bank 0         1/2
``cor_rd0_q``, ``cor_rd1_q``             ``A_DOUT[k]`` of correction bank 0, 1      0
``cor_q``                                ``A_DIN[k]`` of correction bank 0          1/2
=======================================  ========================================  ============

I bit k of a lane word is data bit k and Q bit k is data bit 16 + k. The
24-bit accumulator fields use bits 0 to 23 and 24 to 47 of the 48-bit macro.
Bit m of a butterfly sum is 2^16 times result bit m - 16, so it goes to that
bit's slice. The rounding bit goes to bit 0 and the bits above the result,
which only feed the saturation, go to bit 15 of their half. The 15 bits below
the rounding bit only feed the sticky term and go four to a slice from bit 0
up. The write data registers appear in the netlist as ``write_word0`` and
``write_word1``.

The lane pipeline runs across its channel from bank 0 to bank 1, one stage in
every sixth of the width, so stages and the logic between them alternate. The
multiplier's partial products (``mul_a_q``, ``mul_b_q``), the twiddle operand
``op_w_q`` and the product t (``mul_c_q``) are placed freely, since their bits
do not belong to one data bit. The middle bin-update stages (``xs_shift_q`` to
``step_shift_q``) and ``gain_word_q`` are placed freely as well, because the
bin-update channel is 80 um wide and holds four flip-flops in a row. Fixed
there, these stages pushed their own logic out of the channel and the rotation
and error paths lost 1.4 to 2.7 ns.

Before global placement every register of the map is fixed at the free site
of its slice nearest to its depth. After global placement each group of
registers in one row becomes a region one row tall that reaches four sites
beyond them, so detailed placement keeps them in place without closing the
slice to other cells. ``flow/check_slices.tcl`` reads the database and the
map and fails on every register that is not entirely inside its slice, with
its distance in x and y. It runs after detailed placement and on the final
design.

Two placement runs that differ only in the map gave the figures below
(``func``, slow corner, ideal clocks, after detailed placement). An earlier
pair, with the power grid of that time, gave +0.041 ns with the map against
-0.166 ns without, so worst slack at placement does not separate the two. The
map helps the read paths and halves the number of endpoints within 1 ns of
their limit.

====================================  ===============  ===============
Quantity                              Without map      With map
====================================  ===============  ===============
Worst slack                           -0.083 ns        -0.384 ns
Lane read data, worst slack           +0.51 ns         +1.07 ns
Bin-update read data, worst slack     +0.89 ns         +1.07 ns
Endpoints below 1.0 ns                662              334
Global-route overflow                 206              197
Global-route wirelength               3.14 m           2.99 m
====================================  ===============  ===============
