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

The correction update closes a first-order loop per bin. Its gain is the
complex number ``g = 2^UPDATE_LOG2 2^-STEP A / 16384``, where A is the
rotated cross-spectrum of the bin at unity correction, and each update
multiplies the bin's error by ``1 - g``. The phase phi of g is the phase that
the observation path leaves on the bin after the rotation by ``DELAY``, since
the error ``(TONE_POWER - Ar, -Ai)`` carries no estimate of it. The loop
converges while ``|g| < 2 cos(phi)``, and never with ``|phi|`` at 90 degrees
or more. A delay of d + tau samples, with d in ``DELAY``, leaves
``phi = 360 tau k / 512`` degrees at bin k, with bins 256 to 511 counted as
k - 512, so up to ``180 |tau|`` degrees at the band edges, on top of the
path's own phase.

The reset values (an update every 16th iteration, ``STEP`` 5,
``XSPEC_SHIFT`` 6, ``TONE_POWER`` 0x4000) give ``|g|`` between 0.5 and 0.9
for a full-scale multitone. The loop then converges while ``|phi|`` stays
below 63 degrees at ``|g| = 0.9`` and below 75 degrees at 0.5. Within 15
degrees at most 0.53 of the error is left after an update, against 0.1 to 0.5
at 0 degrees, and the loop settles in one or two updates. At 30 degrees up to
0.62 is left, at 45 degrees 0.74 and at 60 degrees 0.95. A fractional delay
up to 0.08 sample keeps the band within 15 degrees, and one above 0.35 sample
puts the band edges beyond 63 degrees. The first iteration after a reset
rotates with ``DELAY`` 0, so its error enters the accumulators with the phase
slope of the true delay. The loop converges all the same, one update later.

These figures assume that every capture after a tap frame observes that
frame's taps. Where the first capture after each frame still observes the
old taps, one of the errors that an update sums is an update old, so at the
reset values ``e(n+1) = (1 - 15g/16) e(n) - (g/16) e(n-1)``. The loop then
converges while ``|phi|`` stays below 61 degrees at ``|g| = 0.9`` and below
74 degrees at 0.5. Within 15 degrees at most 0.52 of the error is left after
an update, at 30 degrees up to 0.63, at 45 degrees 0.79 and at 60 degrees
0.99.

A bin converges only where the taps can form the correction that it needs.
The response of the 64 windowed taps is continuous around the circle, so it
cannot follow a correction that steps between bins 255 and 256. A fractional
delay tau needs a phase step of ``360 tau`` degrees there, and a gain that
differs between the two band edges needs a step in magnitude. The bins
nearest the edges keep about half the step as error, a little less than
``2 sin(pi tau / 2)`` of ``TONE_POWER`` at bins 255 and 256 (0.23 at
tau = 0.08). Their correction entries add it up at every update until they
saturate, and so does the gain word where ``REF_BIN`` lies among them. The
figures above hold for the other bins only until their error first stops
falling. While the edge entries grow and saturate, the error of bins -224 to
223 can rise again above the lowest level it has reached: by up to 0.037 of
``TONE_POWER`` where the first entry saturates by update 10, and by up to
0.010 where it saturates later. For the paths of the table of Integration
notes, section Stream sources, the error then falls within the table's
bounds by update 75 and stays there. ``make loop-figures`` computes the phase bounds and the
error left per update from 15 to 60 degrees from both recurrences, and runs
the reference model in closed loop for the band edges (run loop-1); ``make
loop-sweep`` gives the table (run loop-2) and the rise (run loop-3).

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

Cell count
----------

The architecture's estimate was 27,000 to 32,000 placed cells (Craiova-ALC
architecture, section Floorplan). Built with two lanes, which stay because
one lane misses the 6,500-cycle limit (section Lanes), the signed block of
release 1.0 held 51,661 placed standard cells with 803,133 um2, that of
release 1.1 (run rec11) 45,110 with 719,745 um2, and that of release 1.2
(run rec12) holds 46,203 with 734,986 um2, 969 of them spare cells and
their ties.
``flow/cell_classes.tcl`` sorts every placed cell into one class by its
master, its connections and the names that OpenROAD and the flow give the
cells they insert, and stops on a cell that fits no class. Fill and decap
cells and the eight SRAMs are counted apart. The kit has no tap cells.

===========================  ==========  =========  ==========  =======  ===========  ========
Class                        1.1 final   Placement  Clock tree  Final    Area (um2)   Kind
===========================  ==========  =========  ==========  =======  ===========  ========
Flip-flops                   5,236       5,236      5,236       5,236    332,569      function
Logic                        32,350      32,350     32,350      32,350   305,993      function
Clock gates                  6           6          6           6        185          function
Tie cells, other inputs      1           1          1           1        7            function
Tie cells, register resets   748         748        748         748      5,429        overhead
Tie cells, SRAM pins         230         230        230         230      1,669        overhead
Spare cells                  none        704        704         704      11,304       spare
Tie cells, spare inputs      none        265        265         265      1,923        spare
Port buffers                 641         641        641         641      4,698        overhead
Fanout repair                3,103       3,108      3,108       3,110    24,955       overhead
Slew and timing repair       1,198       1,119      1,151       1,201    11,743       overhead
Hold buffers                 257         0          241         309      5,046        overhead
Clock buffers                904         0          942         942      26,882       overhead
Clock delay buffers          3           0          2           2        91           overhead
Antenna diodes               433         0          0           458      2,493        overhead
Placed standard cells        45,110      44,408     45,625      46,203   734,986
===========================  ==========  =========  ==========  =======  ===========  ========

The columns after the first are release 1.2's stages in rec12, and the area
is that of its final block. The function takes 37,593 cells and 638,754 um2,
which alone lies above the estimate. The spares take 969 cells and
13,227 um2, against their budget of 1,000 cells (section Spare cells). The
other 7,641 cells (17%) and 83,005 um2 are overhead of the kit and the flow,
against 7,517 in release 1.1 and 14,065 in release 1.0, so the placed cells
other than the spares, 45,234, stay within the release's 46,500. The
placer's repair names all its buffers ``place*``, so such a buffer counts as
fanout repair when the net it went into had more than 8 sinks, and as slew
and timing repair otherwise. Fanout repair includes the 751 buffers of the
scan-enable tree. The tie on other inputs holds the first stages of the two
reset synchronizers and the two flags that show each side of the register
port out of reset. The 74 spare flip-flops are counted as spare cells, not
as flip-flops.

Most hold buffers lay behind input ports in release 1.0, since the minimum
input delay is 0 ns at the mean clock arrival. Release 1.1 has 257 against
611, and release 1.2 309, of which the two ECO rounds at a margin of 0.04 ns added 68 and
the tree stage 241. The cause of the drop from release 1.0 was not traced.

Tie cells
~~~~~~~~~

Every flip-flop of the kit has a reset pin, so a register without a reset in
the RTL ties its ``RESET_B`` high, and each SRAM ties its mask, test and delay
pins. The floorplan stage gives every constant pin a tie cell of its own, so
that global placement sees short nets. After global placement,
``flow/tie_share.tcl`` gives pins of one level and kind a shared tie: at most
8 pins, the kit's fanout limit, within a span of 80 um (half perimeter), in
serpentine order over bands 80 um high. On the placement of release 1.0 a
span of 40 um gave 1,589 ties, 80 um gave 979 and 120 um gave 875. Register resets, the pins of each
SRAM and other inputs are grouped apart, so that a tie serves one kind of
load. An SRAM's ties stand beside its pins, just outside the halo, since ties
left to density drifted up to 560 um and across other macros, and Metal5 over
the macros then overflowed. A tie drives at most 8 pins and about 100 um of wire, so
it needs no buffer, and a reset tie of a scan flip-flop is as constant as one
of its own. ``repair_tie_fanout -max_fanout 8`` was tried first. On the placed
block it still gave one tie for each pin, so the grouping is the flow's own.

At one tie for 8 pins, the 4,643 register resets would need 581 ties and the
1,552 SRAM pins about 204, 785 in place of 6,195. The span of 80 um adds a
quarter to that where pins stand apart, and the first build of release 1.1
had 979 ties: 748 on register resets, 230 on SRAM pins and one for the four
other inputs. Release 1.2 keeps those 979 and adds 265 for the spare cells'
inputs, a kind of their own (section Spare cells).

Fanout trees
~~~~~~~~~~~~

After global placement only 18 nets have more than 8 sinks, since the
timing-driven passes of global placement have already buffered the rest,
the reset nets among them. The largest by far is ``scan_en``, which reaches
5,242 scan-enable pins behind its port buffer and is held through global
placement. ``flow/fanout_trees.tcl`` rebuilds every net of more than 8 sinks
whose sinks are all scan-enable or asynchronous reset pins as a tree of the
least depth, which on this block is ``scan_en`` alone: the sinks split by recursive bisection into the fewest groups of
8, a buffer at each group's centroid, and the same on each level of buffers
until at most 8 remain on the driver. For ``scan_en`` that is
656 + 82 + 11 + 2 = 751 buffers, the bound, where the placement stage's
repair in release 1.0 made 942 on this net. Each buffer is the smallest that
drives its load within a 0.4 ns transition at the slow corner, and stands at
its group's centroid or, where that falls on a macro or its halo, just
outside it. The port buffer that drives the top level becomes a
``sg13g2_buf_8``, since it drives two wires across half the die. The other 17
nets are datapath nets of 9 to 11 sinks, which stay with the stage's repair
since it sizes them for timing.

The bound of about 3,003 buffers given for release 1.0 counted the 504 nets of
more than 8 sinks in its final block, whose sinks global placement had
already split. At the hook the 18 nets left have a bound of 785, and
``scan_en`` takes 751 of it. The fanout repair class went from 3,286 buffers
in release 1.0 to 3,103 in rec11, 183 fewer.

Sign-off holds ``scan_en`` at 1 in the shift mode and at 0 in the
functional mode, so it times no path through the tree. The flow's own
functional constraints leave it free, so that the stage's repair and the
flow's timing reports see its paths. The 78 scan-enable pins of ``clk_cfg``
registers have the tightest budget there, about 3.1 ns from the port.

Decoupling
~~~~~~~~~~

``sg13g2_decap_8`` and ``sg13g2_decap_4`` go into the free row space before
detailed routing, by ``insert_decap`` on the drop map of the slow corner, to
500 pF in all. The cells hold 35.47 fF and 17.92 fF each, the small-signal
capacitance of the kit's typical models at 1.2 V, measured by
``flow/decap_cap.py``. The target is about the capacitance that the block
switches in one cycle (83 mW at 1.2 V and 140 MHz is about 410 pF), so that
the charge of a cycle's switching is held beside the cells. Static drop is
small (0.15% at slow in release 1.0) and sets no need of its own. At about
2.8 fF/um2 of row, 500 pF takes about 180,000 um2, a quarter of the free row
space. The rest is left to the
ECO's cells and to plain fill. In rec11 ``insert_decap`` placed 12,127
``sg13g2_decap_8`` and 3,898 ``sg13g2_decap_4``, 500.0 pF, as FIXED cells:
175 pF in the reference region, 155 pF in the observation region, 134 pF in
the north band, 29 pF in the north-east region and 6 pF in the bin update
column (regions of section Floorplan). Their leakage is gate leakage, 0.67 nA for a
``sg13g2_decap_8`` at typical. The ECO keeps the decap cells where they are
and fills only with plain fill cells, because decap cells placed after
routing break Metal1 spacing on this kit.

Antenna diodes at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_antennas`` and ``repair_antennas`` see an SRAM pin only through the
gate and metal areas of its abstract, not the metal and gates inside the
macro. A net into an SRAM input that reaches its driver only on a high
layer can then exceed the ratio on the layers below with no violation
reported, so every SRAM input (1,976 pins, the tied ones included) and
every cell input driven by an SRAM output (288) gets a ``sg13g2_antennanp``
of its own (``flow/macro_diodes.tcl``). Each diode is placed just outside
the SRAM's 10 um halo in front of its pin, or on its gate, at the end of
detailed placement, while there is room in the crowded rows beside the
2-port SRAMs (254 of the 300 inputs of ``u_obs_bank0`` are tied, in
groups of up to nine on one tie cell). It is then FIRM, so that
the legalizations of the clock tree and of repair move other cells round
it. Global routing adds the 24 SRAM clock pins' diodes once the tree has
built their nets, and the ECO adds one for each new net into an SRAM, such
as behind a slew buffer. Each of these stages stops if a pin has no diode
of its own within 40 um. In rec15 the farthest lay 32.1 um from its pin,
and the diodes added 2,274 cells and 12,378 um2. The GDS antenna check
judges the result (Project checks, section Antenna check of the GDS).

Spare cells
-----------

A small functional change found after the base layers are committed is made
in metal alone, on spare cells that stand ready in the standard-cell area.
Release 1.2 carries about 70 spare groups for it. Each group holds the cells
that a change of a few gates usually needs.

======  ======================  =====  ==================================================
Role    Cell                    Count  Use
======  ======================  =====  ==================================================
ff      ``sg13g2_sdfrbpq_1``    1      a new state bit or a pipeline stage
nand    ``sg13g2_nand2_1``      1      a qualified enable, or an AND with an inverter
nor     ``sg13g2_nor2_1``       1      a combined clear, or an OR with an inverter
inv0-1  ``sg13g2_inv_1``        2      a polarity fix, or the inverter that the above need
mux     ``sg13g2_mux2_1``       1      a bypass or a select
xor     ``sg13g2_xor2_1``       1      a compare or a conditional inversion
ao      ``sg13g2_a21o_1``       1      an added term in a sum of products
oa      ``sg13g2_o21ai_1``      1      an added term in a product of sums (inverted)
buf     ``sg13g2_buf_4``        1      a net split at the fanout limit, or a long load
======  ======================  =====  ==================================================

The flip-flop is the design's own scan flip-flop, so a new register joins
the scan chains like any other. The kit has no non-inverting OR-AND gate,
so the OR-AND term takes ``sg13g2_o21ai_1`` and, where needed, an inverter.
A net that already has 8 sinks, the kit's fanout limit, must be split by the
group's buffer before it can feed a spare.

Placement
~~~~~~~~~

``flow/spares.tcl`` places the groups after global placement, ahead of the
tie sharing and the scan stitching. About 50 groups give reach: a greedy
cover over 20 um bins of register positions puts a group within 140 um of
every register, so that every register has a group within 150 um once the
cells are legalized. The narrow columns between the SRAM banks and along
the west edge take as many groups as the open regions, since each needs its
own. On release 1.1's placement a reach of 130 um took 58 groups, 140 um
took 52 and 150 um took 45. The rest, up to 70, go where a change is
likeliest, in proportion to the registers of each unit, with the control
units counted twice: the register port with its ``clk_cfg`` registers, the
sequencer, the bin update and the tap output. Within a unit they are spread
by k-means over its registers. Every group centre is moved onto its nearest
register, so it lies in the cell area, and detailed placement legalizes the
ten cells around it. The four groups nearest the centroid of the
``clk_cfg`` registers, which lie by the register port, hold a second
flip-flop (``cfgff``) on ``clk_cfg``.

The spares are named ``spare_NN_ROLE`` for group NN, and their ties
``tie_spare_*``. With about 70 groups of 10 cells, four ``clk_cfg``
flip-flops and about four ties a group (three tie-low for 18 inputs, one
tie-high for the reset), the spares take about 980 cells, which are counted
as a class of their own against a budget of 1,000 cells. Placed cells other
than spares stay within 46,500. In rec12 the stage placed 70 groups, 52 for
reach and 18 in the four units, with 704 spare cells and 265 ties, 969
cells in all, and the farthest register (``u_bin_update.acc_q[0]``) lay
141.9 um from its nearest group, both at placement and in the signed block.

Connections
~~~~~~~~~~~

Every spare input is tied, gate inputs low, and every gate output is open.
The flip-flop's ``D`` is tied low and its ``RESET_B`` high. Its clock pin
joins ``clk_dsp`` (``clk_cfg`` for ``cfgff``) when it is created, before the
tree is built and before the chains are stitched, so the tree builder and
the stitching take it as an ordinary register. It is stitched into the scan
chains, so a later change rewires only ``D`` and ``Q`` and full scan holds
without new scan wiring. The spares' inputs first go to a seed tie of each
level, and ``flow/tie_share.tcl`` then shares them out over ties that serve
spares alone, at most 8 pins within 80 um each.

The spare gates are held by ``dont_touch`` so that no later repair resizes
or removes them. This is set only at the end of the placement hook, after
``global_connect`` has joined their supply pins, because ``global_connect``
skips a held cell and the tie sharing cannot reconnect a held cell's inputs.
The flip-flops are never held, since the tree builder stops on a held sink.
A held cell cannot be reconnected either (ODB-0369 and ODB-0370), so a
metal-only change first releases each spare that it takes.

Checks
~~~~~~

``flow/check_spares.tcl`` holds the placed and the signed block to this
plan: the count by cell, the budget, the distance from every register to its
nearest group, and each spare's pins (inputs tied and outputs open on the
gates, ``D`` and ``RESET_B`` tied and the clock, scan enable, scan input
and output connected on the flip-flops), supplies included, with
``dont_touch`` on the gates and not on the flip-flops, and at least four
``clk_cfg`` flip-flops. After a change, ``SPARE_USED`` names the spares it
took, whose connections are then not checked, and a spare tie that it left
without loads is accepted. ``signoff/checks/scan_shift.py`` fails on any
flip-flop that lies in no chain.

Metal-only change of release 1.3
--------------------------------

Release 1.3 adds the accumulator saturation flag ``STATUS.ACC_SAT`` and
raises the revision in ``ID`` to 2 (Interface, section Registers, as ``eco/interface.patch`` changes it) by metal
alone, on release 1.2's signed block. The RTL, testbench, model, cases and
flow scripts of release 1.2 stay as they are, so that ``make`` still builds
its database exactly. The RTL, model, case generator, testbench and
interface changes are patches in ``eco/``, which ``make eco1-sources``
applies to a copy of the sources in ``build/eco1/src``, whose design
description is ``eco/design.json``. The base's synthesis of that copy
(``make eco1-synth``) is the netlist that sign-off proves the changed
layout against.

Function and registers
~~~~~~~~~~~~~~~~~~~~~~

The bin update flags a bin as clamped in the cycle of its accumulate stage,
when the sign bit and bit 23 of the I or the Q sum differ and the stage
holds a bin (``bin_valid_q[4]``). The init pass holds no bin there, so it
never sets the flag. The clamp is registered on the ungated ``clk_dsp`` in a
spare flip-flop beside ``bin_valid_q[4]``, and that register's output is the
only net of the change that crosses to the register port. The flag itself
is a spare flip-flop beside the register port, reset by the synchronized
``clk_dsp`` reset, set by the clamp register, and cleared by a register
write to ``STATUS`` with write data bit 2 set, where a set wins. The bin
update runs on a gated clock, while both new registers sit on the
free-running clock as every spare flip-flop does. The clamp term holds no
bin outside a bin pass, so the difference never shows.

The read logic already decodes word 0 (``ID``) and word 2 (``STATUS``) of
``hold_addr[15:2]`` for its other bits. The change takes those decodes and
builds none. ``ID`` reads revision 2 through an XOR2 on read data bits 1
and 0 under the ``ID`` decode, and ``STATUS`` bit 2 takes the flag under the
``STATUS`` decode through an a21o. Both sit ahead of the hold register's
write-zero select and load enable.

Spare list
~~~~~~~~~~

The ``sat24`` logic of the I sum (``acc_q[24]``) lies at the bottom of the
bin update's column, the Q sum's (``acc_q[49]``) 330 um above it,
``bin_valid_q[4]`` 480 um higher and the register port (``rdata_hold``)
750 um above that and to the west. The terms are therefore joined on the
way up, each travelling once. Within 150 um of the register port lie groups
53, 52, 03, 39 and 56 (23 to 129 um), of the I sum's logic groups 62 and 25,
of the Q sum's groups 61, 24 and 30, and of ``bin_valid_q[4]`` groups 38, 63,
07 and 55. The change takes 17 cells.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Place
     - Cells taken
     - Groups within reach
   * - Register port
     - ``spare_53_ff`` (flag), ``spare_53_ao`` (next state), ``spare_53_mux``
       and ``spare_53_nand`` (clear), ``spare_53_xor`` and ``spare_39_xor``
       (``ID``), ``spare_56_ao`` (``STATUS`` bit 2), ``spare_53_buf``
       (``ID`` decode split)
     - 5
   * - ``sat24``, I
     - ``spare_62_mux`` (no overflow)
     - 2
   * - ``sat24``, Q
     - ``spare_61_mux`` (no overflow), ``spare_61_nand`` (overflow in I or Q)
     - 3
   * - ``bin_valid_q[4]``
     - ``spare_38_ao`` (valid and overflow), ``spare_38_ff`` (clamp register)
     - 4
   * - Between
     - ``spare_24_buf`` (I to Q), ``spare_16_buf`` (to the valid bit),
       ``spare_23_buf`` and ``spare_13_buf`` (clamp register to flag)
     -

Each place takes at most a third of each role within reach, so the change
goes ahead with a margin. In all it takes 2 of 74 flip-flops, 3 of 70
``mux2``, 2 of 70 ``nand2``, 3 of 70 ``a21o``, 2 of 70 ``xor2`` and 5 of 70
buffers. ``flow/eco1.tcl`` stops (FLW-0983) if a place has no free spare of
a role within 150 um.

A new connection longer than 300 um is repeated by spare buffers at most
300 um apart, because no diode may be added. A first layout without that
rule, with the clamp register by the I sum, ran 870 um of ``bin_valid_q[4]``
into an a21o input and broke the antenna rule (a ratio of 614 against 200).
The groups in the bin update's column stand up to 257 um apart.

Taps
~~~~

``flow/eco1.tcl`` finds every tapped net from registers that synthesis
names (``acc_q``, ``bin_valid_q``, ``hold_addr``, ``hold_we``,
``hold_wdata``, the handshake registers and ``rdata_hold``) and then by its
logic function, evaluated on 16,384 patterns at once from the kit's
Liberty: the word decodes on every word address, the ``sat24`` selects on
the four values of the two top bits of a sum, and the write strobe, the
reset copies and the valid bit against random values of every other
start point. A net qualifies only with room for its new loads under the
fanout limit of 8. A decode net at the limit is split by a spare buffer
that takes the load nearest to it. The table gives each net's loads before
the change.

=========================  =======================  =====  =====================================
Function                   Net                      Loads  Choice
=========================  =======================  =====  =====================================
positive overflow, I       ``_28446_``              2      most setup slack of 4 nets (+1.564 ns)
no negative overflow, I    ``net15986``             6      most setup slack of 4 nets (+2.054 ns)
positive overflow, Q       ``_28385_``              2      most setup slack of 4 nets (+0.851 ns)
no negative overflow, Q    ``net15993``             6      most setup slack of 4 nets (+0.807 ns)
``ID`` decode              ``_35163_``, split       7      no copy with room, split by a buffer
``STATUS`` decode          ``_35313_``              1      two new loads
write strobe               ``_35041_``              6      one new load
write data bit 2           ``hold_wdata[2]``        4      one new load
``bin_valid_q[4]``         the register's output    4      one new load
synchronized reset         ``net17460``             4      nearest leaf with room
=========================  =======================  =====  =====================================

Net names are those of the build that made release 1.3 and are found
afresh in every build. The ``sat24`` selects lie on the bin update's
critical path (``acc_q`` through ``divide24`` to ``step_shift_q`` and
``step_round_q``). Of the nets that carry each select, the change taps the
one with the most setup slack on sign-off's extraction of release 1.2 and
moves none of their loads. The read data taps are found by trying each gate
input in the fan-in of ``rdata_hold[k]`` that no handshake or write-enable
register reaches, nearest first, and taking the first at which the new gate
gives the required function of the register's input. Before the rewired
netlist is routed, the script evaluates the inputs of the clamp register,
the flag and read data bits 0 to 2 again against the function that the
interface gives, and stops on a difference (FLW-0992).

Routing and estimate
~~~~~~~~~~~~~~~~~~~~

The change touches 47 nets: 10 tapped nets, the 3 read data nets whose
gate input moves to a new gate, 15 new spare outputs, the two flip-flops'
outputs and the 17 tie nets that the used spares leave. Their wires
are destroyed and rebuilt by an incremental global route and a detailed
route, with no diode and no fill change. The router also moves some
neighbouring wires. The spare trial rerouted 16 nets for 6 touched, so the
estimate is 140 nets rerouted, which the sign-off goal bounds. Hold on a new
short path would be mended with spare buffers or inverter pairs, since a
delay cell would change the base layers. None was needed: on sign-off's
extraction the new paths kept at least +0.197 ns of hold slack at the fast
corner.

Clock tree
----------

Loads
~~~~~

``clk_dsp`` enters on the north edge and clocks 5,158 register pins, the six
clock gates (``sg13g2_slgcp_1``) of the RTL and 12 SRAM clock pins on the
eight macros. ``clk_cfg`` clocks 78 registers.

==================  =========  ==============================================
Branch              Registers  Spread of the registers
==================  =========  ==============================================
ungated registers   943        whole die, most in the north band
``bin_clk``         667        bin update column and the east banks
``lane0_clk``       1,027      observation region
``lane1_clk``       1,091      reference region
``u_tap_out.gclk``  774        north-east region
stream 0 capture    328        observation region, west edge
stream 1 capture    328        reference region, west edge
==================  =========  ==============================================

The kit's fanout limit of 8 binds every node of the tree, leaves included.
A tree of 8 loads a node needs at least 645 leaf buffers for the registers
and about 97 more above them, about 742 buffers before the gates, the SRAM
branches and the trunks that the plan adds. The gain over release 1.0 comes from depth, buffer size and
balance, not from fewer leaves.

Structure
~~~~~~~~~

The tree builder makes one H-tree from the port for the ungated registers,
the gates and the SRAM pins, with its own latency balancing turned off
(``-no_insertion_delay``) and without dummy loads. In release 1.0 the
balancing put 56 whole delay buffers ahead of the gates and a chain of eight
ahead of the register tree, and 354 dummy loads (356 with ``clk_cfg``)
evened out the leaf nets.
A trial on the placement of release 1.0 showed the same spread of arrivals
at the tree stage with and without the dummy loads (0.436 ns), so none is
used.

================  ===================  ===========================================
Level             Cell                 Sizing
================  ===================  ===========================================
Entry             ``sg13g2_buf_16``    one beside the pin, then one every 400 um
Leaf              ``sg13g2_buf_8``     8 registers within 150 um, about 50 fF
Upper levels      ``sg13g2_buf_16``    a buffer every 400 um of trunk
Gate trunk        ``sg13g2_buf_16``    the gates left on it, a repeater every 400 um
Register stages   ``sg13g2_buf_16``    one short net each, at the root
Gate taps         ``sg13g2_buf_16``    one gate each, a repeater every 400 um
SRAM roots        ``sg13g2_buf_16``    one SRAM branch each, up to 800 um away
SRAM branches     ``sg13g2_buf_4``     one or two clock pins of one macro
Register taps     ``sg13g2_buf_4``     one register on an upper net
================  ===================  ===========================================

A leaf of 8 registers loads its buffer with 22 fF of clock pins and about
25 fF of wire. A ``sg13g2_buf_16`` there, as in release 1.0, puts 16 fF of
input on the level above for every leaf, and its own internal power on every
edge. ``sg13g2_buf_4`` leaves spread the arrivals from 0.44 to 0.61 ns in
the same trial, so the leaves are ``sg13g2_buf_8``. The upper levels carry
400 um segments and keep ``sg13g2_buf_16``. The builder's 100 um spacing of
release 1.0 gave registers 19 or 20 cells behind the port. In rec11 they sit
5 to 8 cells behind it, gates and register stages included (2,891 registers
at 6), counted in sign-off's DEF.

``flow/clock_tree_edits.tcl`` then places the gates and the SRAM pins in the
tree, in ``flow/cts_post.tcl``.

Entry
~~~~~

The ``clk_dsp`` pin lies on the north edge, about 900 um above the root of
the tree. Up to release 1.1 the port drove that wire and the two buffers at
its end directly, so the chip's driver saw about 1,040 um of wire as the
port's load, and the block's insertion delay depended on that driver. The
port now drives one ``sg13g2_buf_16`` beside its pin
(``clkbuf_entry_clk_dsp``), followed by repeaters at most 400 um apart and a
last buffer at the root (``clkbuf_entry_clk_dsp_last``), whose net is the top
of the tree for the edits below. A ``sg13g2_buf_16`` drives a 400 um segment
well within the clock slew limit at the slow corner. The stage fails with
FLW-0977 unless the port net drives the entry buffer alone. ``clk_cfg``
enters 3 um from ``clk_dsp`` and its port net runs about 70 um to the root
of its own tree, so it keeps its builder's root buffer as its entry.

The gate trunk and each gate tap carry the same repeaters: a gate more than
400 um from its trunk or tap buffer is fed through a chain of
``sg13g2_buf_16`` at most 400 um apart (``clkbuf_repeat_*``). In release 1.1
a single ``sg13g2_buf_16`` drove the whole gate trunk, 1,056 um, and the
gates' clock pins saw up to 0.131 ns of slew at slow on sign-off's
extraction, within the 0.150 ns limit but with little margin. The port net,
1,042 um behind the chip's ``sg13g2_buf_4``, had 0.288 ns at the root. The
SRAM roots keep their single long nets, whose branch buffers saw at most
0.135 ns at slow.

Gates
~~~~~

A gate and the tree below it take about 0.4 ns longer than the register tree
below its root, since the gate adds about 0.25 ns and the gated trees reach
wider regions. The gates therefore hang on a trunk buffer of their own,
``clkbuf_gates``, at their centroid and driven from the top of the tree,
where they are clocked first. Each gate already stands at the centre of its
registers, where global placement put it. The register tree starts behind whole
``sg13g2_buf_16`` stages at its root (``delaybuf_regs_*``), as many as
bring the ungated mean to the mean of the gated registers at 0.1 ns a stage.
The stage fails unless the top net drives exactly the gate trunk and one
tree root.
The trunk takes the entry one stage above the top of the tree, since a gate
behind a repeater of the trunk comes about 0.1 ns later than the others. A
gate whose registers still come more than 0.07 ns late on the trunk leaves
it for a tap buffer of its own on the entry (``clkbuf_entry_tap_*``), beside
the entry buffer that drives the tapped net, and moves up the entry one net
at a time while it stays late. A gate whose registers come more than
0.07 ns early leaves the trunk for a tap buffer of its own, tapped from the
register stage that puts its registers nearest the mean. The stages are
short nets at the root, and each long branch that they feed has a buffer of
its own at the root, so a tap does not slow the register tree.

A branch's offset from the register mean is taken as the mean of its offset
at slow and its offset at fast scaled by the ratio of the two register
means. Balanced on slow arrivals alone, as up to release 1.1, the stream 0
capture registers came 0.076 ns late at fast, where they set the hold
margin of the observation inputs. The balance runs again after the SRAM
edits, and a branch whose offset still exceeds 0.07 ns is reported with
both corners.

SRAM branches
~~~~~~~~~~~~~

The SRAM clock pins are kept early as a planned branch, since the SRAM read
paths rely on it. Each macro has a branch buffer beside its clock pins,
``clkbuf_sram_*``, fed by a root buffer of its own at the root,
``clkbuf_sram_root_*``. Each root buffer is tapped from the register stages
so that the macro's latest pin arrives about 0.5 ns before the register
mean. This shortens the SRAM read paths and improves hold at the SRAM inputs
at the cost of input setup, which kept about 1.45 ns at the tree stage of the
first build (``u_ref_bank0`` ``B_DIN``, from the bin update). Hold at the SRAM
outputs is not at risk, since the SRAMs' clock-to-output is at least 1.87 ns
at the fast corner. The stage stops with FLW-0986 when an SRAM pin arrives
more than 0.1 ns after its target or more than 0.25 ns before it.

Upper nets and ``clk_cfg``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder leaves a few registers directly on upper nets, beside the
buffers of the next level. Each register on an upper net that spans 200 um
or more (half perimeter) gets a buffer of its own, since such nets broke the
clock slew limit at the typical corner, and the stage stops with FLW-0987
when one is left. ``clk_cfg`` has a tree of its own with three levels.

Insertion delay and spread
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mean arrival and spread of the ``clk_dsp`` registers, on its own
extraction of the signed block:

=========  ===========  ===========  ===========  ===========  ===========  ===========
Corner     Mean, 1.0    Mean, 1.1    Mean, 1.2    Spread, 1.0  Spread, 1.1  Spread, 1.2
=========  ===========  ===========  ===========  ===========  ===========  ===========
slow       2.518 ns     1.506 ns     1.607 ns     0.340 ns     0.292 ns     0.238 ns
typical    1.607 ns     0.964 ns     1.036 ns     0.225 ns     0.207 ns     0.164 ns
fast       1.107 ns     0.649 ns     0.712 ns     0.166 ns     0.160 ns     0.138 ns
=========  ===========  ===========  ===========  ===========  ===========  ===========

The columns are clean-7, rec11 and rec12. In rec12 the entry took four
buffers over 898 um. The tree stage found the gated registers 0.320 ns after
the ungated ones and built three register stages. The tap output gate,
behind a trunk repeater, came 0.161 ns late at slow and took a tap on the
entry's third net, and the bin update gate took one on the entry's second
net after a first tap on the third left it 0.110 ns late. Stream 1 capture
went to a tap buffer and ended on the top net, and the last register stage
was taken out again once the taps had left the ungated registers 0.133 ns
late. At the end of the stage the branch means were as follows, against a
register mean of about 1.72 ns at slow and 0.70 ns at fast under the
placement estimate.

==================  ===========  ===========  ========================================
Branch              Slow (ns)    Fast (ns)    Feed
==================  ===========  ===========  ========================================
ungated registers   1.766        0.714        register stages
``bin_clk``         1.729        0.695        entry tap on ``clkbuf_entry_clk_dsp_1``
stream 0 capture    1.658        0.694        gate trunk
stream 1 capture    1.716        0.704        tap buffer on the top net
``lane0_clk``       1.700        0.712        gate trunk
``lane1_clk``       1.718        0.676        gate trunk
``u_tap_out.gclk``  1.693        0.679        entry tap on ``clkbuf_entry_clk_dsp_2``
==================  ===========  ===========  ========================================

The branch means lie within 0.11 ns of each other at slow and 0.04 ns at
fast, and the spread at the tree stage was 0.225 ns at slow, against
0.331 ns in release 1.1. The ends named in release 1.1, one register on a
three-load net and two late ``bin_clk`` leaves, were not trimmed on their
own, and where the ends of release 1.2 lie was not traced. The rebuilt top
of the tree brought sign-off's spread to 0.238 ns at slow, within the aim
of 0.25 ns.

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
the frozen one above. The runs up to clean-7 (``runs/``) called for no RTL
change. Their misses lay in the floorplan, the power grid, the global
router's view of the SRAMs, the placement of ties and registers, the port
buffers, the clock tree and the flow's parasitics. After the freeze an RTL
change needs a reason from a report, a review or a failing test, recorded in
``runs/``.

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
