Loop at the band edges
======================

The per-bin model of the plan's Loop gain section said that a path of flat
phase converges over the whole band with a fractional delay up to 0.35
sample and settles in one or two updates up to 0.08 sample. It did not say
that its figures assume that every capture after a tap frame observes that
frame's taps. The interface description also put the last edge at which
``RUN`` = 0 aborts an iteration one edge early.

Run loop-1 is ``make loop-figures`` with 8 jobs, about 3 minutes. It drives
the reference model (``model/alc_model.py``, unchanged) in closed loop
through ``model/closed_loop.py``. The reference is the full-scale chirp
32,767 exp(j pi n^2 / 512), every register is at its reset value with
``RUN`` 1, and the observation is the reference through a circular
equalizer built from the last frame's 64 taps (flat before the first), then
a gain, a phase, a gain slope and a delay of 5 + tau samples applied per bin
k from -256 to 255, rounded to 16 bits. Each case runs 100 updates of 16
iterations. Lines from ``loop_edges.txt``, which the run wrote:

::

  case | updates | err 255 | err 256 | >5% +edge | >5% -edge | >1% +edge | >1% -edge | worst | inner | first sat | sat entries | ratio 3-8
  flat | 100 | 0.001 | 0.000 | 0 | 0 | 0 | 0 | 0.0019 | 0.0019 | None | 0 | 0.540
  tau 0.08 gain 0.9 | 100 | 0.228 | 0.229 | 5 | 5 | 19 | 19 | 0.2294 | 0.0075 | 17 | 10 | 0.598
  tau 0.35 gain 0.9 | 100 | 0.962 | 0.961 | 10 | 10 | 103 | 101 | 0.9735 | 0.0204 | 3 | 36 | 0.535
  tilt +2.0 dB | 100 | 0.159 | 0.234 | 3 | 6 | 24 | 14 | 0.2354 | 0.0074 | 13 | 10 | 0.543
  bow +4.0 dB | 100 | 0.001 | 0.000 | 0 | 0 | 0 | 0 | 0.0018 | 0.0018 | None | 0 | 0.581
  phase 45 new taps | 10 | 0.048 | 0.049 | - | - | - | - | - | - | None | 0 | 0.709
  phase 45 old taps | 10 | 0.075 | 0.075 | - | - | - | - | - | - | None | 0 | 0.749

Bins 255 and 256 keep an error of 0.056, 0.23, 0.36, 0.63 and 0.96 at tau
0.02, 0.08, 0.125, 0.225 and 0.35, about 0.9 of ``2 sin(pi tau / 2)``,
which is half the phase step that the correction needs between the two
bins. The windowed taps give a response that is continuous around the
circle, so no update removes that error, and the correction entries there
take it up until they saturate. The bins further in settle as the per-bin
model says, within 0.19% for a whole-sample delay and within 0.75% at tau
0.08, where the saturated edge entries disturb the taps a little. A linear
gain slope acts the same way, while a gain that varies smoothly around the
circle (the bow cases, +-4 dB) settles everywhere. With ``REF_BIN`` 255 at
tau 0.08 the gain word's Q rose by about 7,400 per update and saturated at
131,068 in update 17.

With the first capture after each frame observing the old taps, the error
fell by 0.749 per update at 45 degrees and gain 0.71, against 0.709 with the
new taps. The recurrence ``e(n+1) = (1 - 15g/16) e(n) - (g/16) e(n-1)``
gives 0.749 there and 0.707 for ``1 - g``. The run also prints the bounds
and rates of both recurrences for ``|g|`` from 0.5 to 0.9, which are
arithmetic on their roots.

The documents now state the assumption and the old-tap figures (Plan,
section Loop gain), restrict the convergence statements of Integration
notes, section Stream sources, to the bins away from the edges with a table
of the extent, and give the abort edge that the RTL has. The capture's done
flag is registered once (``alc_capture.sv``) before the sequencer reads
``RUN`` in its capture state (``alc_sequencer.sv``), so a write of
``RUN`` = 0 performed at the edge after the one that samples the last
captured beat still aborts. That edge was counted from the RTL and was not
simulated in this change.

================================  =====================  ================================================
Statement                         Before                 After
================================  =====================  ================================================
Convergence with tau up to 0.35   whole band             except the bins nearest the edges
Settling with tau up to 0.08      whole band             except the bins nearest the edges
Extent at tau 0.08 and 0.35       not given              5 and 10 bins per edge above 5%
Bound at gain 0.9                 63 degrees             63, or 61 where the first capture has old taps
``RUN`` = 0 aborts up to          the last beat's edge   the edge after it
================================  =====================  ================================================

Not run: the closed loop on the RTL, since the testbench runs the block
against the model's cases in open loop, and a path with both a fractional
delay and a phase. Leaving the 8 bins nearest each edge without tones, with
``THRESHOLD`` 4,000, was tried at three points only: at tau 0.08 no entry
saturated within 100 updates, while at tau 0.35 and with a +-2 dB slope some
still did, so the documents do not offer it.

Run loop-2
----------

Loop-1 ran one whole-sample delay, 5 samples, with a positive tau or gain
slope, and the table of Integration notes, section Stream sources, gave its
figures as if they held for any path of the row. Other whole-sample delays
and the other sign give more. The plan's Loop gain section said that the
per-update figures hold for the bins away from the edges, while the error of
those bins rises again as the edge entries grow and saturate.

Run loop-2 is ``make loop-sweep NUM_CORES=14``, 68 minutes on the 15-core
host. It drives the reference model (``model/alc_model.py``, unchanged) in
closed loop through ``model/closed_loop.py`` with the stimulus and
observation of loop-1 and a whole-sample delay d of its own in each run:
1,152 runs of 100 updates. The table's rows ran at 16 delays from 0 to 510
samples, with tau or the slope of either sign, ``|g|`` 0.5 and 0.9 for a
delay and 0.7 for a slope, and new or old taps in the first capture after a
frame (576 runs). Tau 0.12, 0.2 and 0.278 of either sign ran at ``|g|`` 0.5,
0.66 and 0.9 over 8 of those delays (288 runs). The table's rows ran again
at 8 other delays (288 runs), which no bound uses. ``REF_BIN`` does not feed
the observation and stayed at its reset value. The summary,
``loop_sweep.txt``, is the run's output. A first pass of the same runs, in
two parts joined in the sweep's order, gave the same runs and summary. With
the extended driver, ``make loop-figures`` wrote ``loop_edges.txt`` again
byte for byte.

The bounds of the table are 10% beyond the worst of the 576 runs, rounded
outward, and the first saturated update 10% earlier, rounded down. All held
on the 288 check runs; the closest was 7 bins above 5% at the upper edge
with a -2 dB slope at d 3 and old taps, against a bound of 7. Given a check
run with an error of 50% in bins -224 to 223, the summary printed ``NO`` on
that row and ``error: 1 bounds exceeded on the check runs`` and exited 1;
given one run fewer, it exited 1 with ``not the sweep's 1152 runs``.

=====================  ========================  =========================  ==============
Observation path       Loop-1 (d 5, positive)    Loop-2, worst of 576       Bound
=====================  ========================  =========================  ==============
whole-sample delay     0, 0, 0.19%, none         0, 0, 0.238%, none         0, 0, 0.27%, none
tau 0.02 sample        1, 10, 0.44%, 70          1, 11, 0.500%, 68          2, 13, 0.56%, 61
tau 0.08 sample        5, 19, 0.75%, 17          5, 26, 0.902%, 17          6, 29, 1.0%, 15
tau 0.35 sample        10, 103, 2.0%, 3          10, 110, 2.181%, 3         11, 121, 2.4%, 2
gain slope +-1 dB      5, 17, 0.62%, 26          5, 17, 0.677%, 25          6, 19, 0.75%, 22
gain slope +-2 dB      6, 24, 0.75%, 13          6, 25, 0.794%, 13          7, 28, 0.88%, 11
=====================  ========================  =========================  ==============

Each cell gives the bins above 5% and above 1% per edge, the worst error of
bins -224 to 223 over the last 20 updates and the first saturated update.
At d 339, tau +0.08 and ``|g|`` 0.9 with new taps, bins -224 to 223 reached
0.854%. At d 1 with the same path the 1% extent of the lower edge was 26
bins, counted to the innermost bin above 1%. At d 328 with a slope from
+1 dB at bin -256 to -1 dB at bin 255, entry 255 first saturated in update 25.

The error of bins -224 to 223 rose again above the lowest level it had
reached, by more than 0.001 of ``TONE_POWER``, in each of the 1,056 runs
with an edge error. Where the first entry saturated by update 10 (tau
0.2 to 0.35, 384 runs) it rose by up to 0.0336 (d 256, tau +0.35, ``|g|``
0.9, old taps) and peaked within 18 updates of that lowest level. Where the
first entry saturated later (tau 0.02 to 0.12 and the slopes, 672 runs) it
rose by up to 0.0088 (d 256, tau +0.12, ``|g|`` 0.9, new taps), slowly, over
up to 91 updates. Without an edge error (whole-sample delays, 96 runs) it
moved by up to 0.0011. For the table's rows, the last update with the error
above the row's bound was update 74 (+-2 dB slope). At d 188, tau -0.278, ``|g|`` 0.66 and new taps the error was
0.039 in update 10, 0.058 in update 13 and 0.035 in update 24; at tau +0.278,
``|g|`` 0.9 and old taps 0.047 in update 16, 0.060 in update 18 and 0.028 in
update 40; at tau +0.35, ``|g|`` 0.9 and new taps 0.206 in update 17, 0.235
in update 19 and 0.038 in update 40.

================================  ============================  ==============================================
Statement                         Before                        After
================================  ============================  ==============================================
Band-edge table holds for         d 5, positive tau or slope    any whole-sample delay, sign and first capture
Bin columns count                 not said                      from the edge to the innermost bin above
Other bins once edges saturate    per-update figures hold       rise by up to 0.034, within bounds by update 75
================================  ============================  ==============================================

Not run: the closed loop on the RTL, delays other than the 24 of the sweep,
gains other than those above, and paths that combine a fractional delay with
a slope or a phase. The bounds rest on the sampled delays and the 10% margin.

Run loop-3
----------

The plan's Loop gain section split the inner bins' rise at the first
saturated update: by up to 0.034 of ``TONE_POWER`` within 18 updates where
the first entry saturates by update 10 "(tau 0.2 sample or more)", and by up
to 0.009 over up to 91 updates where it saturates later. Loop-2 ran tau
0.12, where the first entry saturated in update 11 or 12, and 0.2, where it
saturated in update 6 or 7, and nothing between, so the tau beside the
condition, and the 18 updates, came from the two sides of an unsampled gap.
Paths with tau from about 0.13 to 0.19 saturate by update 10, while their
error can take twice as long to peak. The figures also had no margin.

Run loop-3 is ``make loop-sweep NUM_CORES=14``, 87 minutes on the 15-core
host, with the driver extended (``model/closed_loop.py``; the reference
model unchanged). It ran 1,834 runs of 100 updates: the 1,152 of loop-2;
tau 0.13 to 0.19 by 0.01, of either sign, at ``|g|`` 0.5, 0.66 and 0.9 over
loop-2's 8 rise delays with new and old taps (672 runs); and 10 check runs
off that grid, with delays from 67 to 507, tau from 0.137 to 0.191 of
either sign, ``|g|`` from 0.54 to 0.85 and both first-capture cases, which
no bound uses. The summary, ``loop_sweep.txt``, is the run's output. The
band-edge table's section and the rise rows of loop-2's taus are the same,
line for line, as loop-2's.

The rise is bounded as the table is: 10% beyond the worst of the runs at the
sweep's delays, rounded up to 0.001, and checked on the runs at the check
delays and the 10 off-grid runs, each by its own first saturated update.

=============================  ======  ============  ===========================  =====  ==============
First entry saturated          Runs    Largest rise  At                           Bound  Check runs
=============================  ======  ============  ===========================  =====  ==============
by update 10                   922     0.0336        d 256, tau +0.35, 0.9, old   0.037  74, up to 0.0335
after update 10                550     0.0088        d 256, tau +0.12, 0.9, new   0.010  192, up to 0.0077
never (whole-sample delays)    64      0.0011        d 455, 0.9, old              0.002  32, up to 0.0010
=============================  ======  ============  ===========================  =====  ==============

The first saturated update was 10 or 11 at tau 0.13, 9 or 10 at 0.14 and
0.15, 8 or 9 at 0.16 and 0.17 and 7 or 8 at 0.18 and 0.19; the largest
rise was 0.0084 at 0.13, rising to 0.0110 at 0.18 and 0.0106 at 0.19. The 10 off-grid runs
saturated in updates 7 to 10 and rose by 0.0023 to 0.0106; at d 143, tau
-0.189, ``|g|`` 0.68 and new taps the first entry saturated in update 7, the
error was lowest in update 9 (0.0093) and reached 0.0199 in update 14.

At the sweep's delays, from the lowest level to the peak took up to 36
updates among the runs saturating by update 10 (18 at tau 0.2 and above)
and up to 91 among the later ones. The error can stay near its peak for many
updates (0.018 to 0.020 from update 12 to 40 in the run at d 143 above), so
the update of the peak moves with small changes of the path and is not a
figure to state. The plan now
names the two cases by the first saturated update alone, with the bounds
above and no update count; the time bound that it keeps is the table's
"by update 75".

Given the same runs with 0.05 added to the error of update 61 of the check
run at d 203, tau +0.139, ``|g|`` 0.73 and new taps, the summary printed
``NO`` on the check row of the first case (0.0554 against 0.037) and
``error: 1 bounds exceeded on the check runs, or not checked`` and exited 1.

================================  ================================  ================================
Statement                         Before                            After
================================  ================================  ================================
Rise, first saturation by 10      0.034 within 18 updates,          0.037
                                  tau 0.2 sample or more
Rise, first saturation later      0.009 over up to 91 updates       0.010
================================  ================================  ================================

Not run: the closed loop on the RTL; tau between 0.2 and 0.278 and between
0.278 and 0.35, where the bound of the first case rests on the runs at 0.35;
tau between 0.02 and 0.12 other than 0.08; delays, gains and combined paths
other than those above. A trial of 14 runs at d 143, ``|g|`` 0.66, new taps
and tau -0.13 to -0.27, by a script that was not kept, gave rises of 0.0105
to 0.0187 at tau -0.21 to -0.27, below the runs at 0.35.
