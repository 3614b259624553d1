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
