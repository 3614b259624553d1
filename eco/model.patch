--- a/model/alc_model.py	2026-12-25 19:00:32.063505814 +0000
+++ b/model/alc_model.py	2026-12-25 19:00:55.540876541 +0000
@@ -280,7 +280,7 @@
     "PORT_STATUS": 0x2C,
 }
 
-ID_VALUE = 0x414C4301
+ID_VALUE = 0x414C4302
 
 
 @dataclass
@@ -342,6 +342,12 @@
     impulse: list = None
     completed: int = 0
     started: int = 0
+    # sums that sat24 clamped, as (bin, part, high) with part 0 for I and 1 for Q
+    clamps: list = field(default_factory=list)
+
+    @property
+    def saturated(self):
+        return bool(self.clamps)
 
 
 def find_peak(correlation):
@@ -366,10 +372,19 @@
         self.peak = 0
         self.completed = 0
         self.started = 0
+        self.acc_sat = False
 
     def iteration_word(self):
         return (self.started << 16) | self.completed
 
+    def status_word(self):
+        return int(self.acc_sat) << 2
+
+    # a 1 in bit 2 clears ACC_SAT, and the other bits are read-only
+    def write_status(self, value):
+        if value & 4:
+            self.acc_sat = False
+
     def is_update(self, regs):
         return (self.completed + 1) % regs.fields()["update_interval"] == 0
 
@@ -398,6 +413,7 @@
         accumulators = list(self.accumulators)
         corrections = list(self.corrections)
         gain_correction = None
+        clamps = []
 
         # bin pass
         for k in range(POINTS):
@@ -419,7 +435,11 @@
             errors.append(e)
 
             m = accumulators[k]
-            n = (sat(m[0] + e[0], ACCUMULATOR_BITS), sat(m[1] + e[1], ACCUMULATOR_BITS))
+            sums = (m[0] + e[0], m[1] + e[1])
+            n = (sat(sums[0], ACCUMULATOR_BITS), sat(sums[1], ACCUMULATOR_BITS))
+            for part in range(2):
+                if n[part] != sums[part]:
+                    clamps.append((k, part, sums[part] > 0))
 
             if update:
                 f = corrections[k]
@@ -451,6 +471,8 @@
         self.delay = delay
         self.peak = peak
         self.completed = (self.completed + 1) % COUNT_MODULUS
+        if clamps:
+            self.acc_sat = True
 
         return IterationResult(
             delay=delay,
@@ -470,4 +492,5 @@
             impulse=impulse,
             completed=self.completed,
             started=self.started,
+            clamps=clamps,
         )
--- a/model/test_alc_model.py	2026-12-25 19:00:32.067505814 +0000
+++ b/model/test_alc_model.py	2026-12-25 19:03:34.173266789 +0000
@@ -246,6 +246,12 @@
     assert model.Registers(update_log2=2).fields()["update_interval"] == 4
 
 
+def test_id_revision():
+    assert model.ID_VALUE == 0x414C4302
+    assert model.ID_VALUE >> 8 == 0x414C43
+    assert model.ID_VALUE & 0xFF == 2
+
+
 # iteration
 
 def test_reset_state():
@@ -433,10 +439,12 @@
     result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=32767))
     assert not result.update
     assert result.accumulators == [(top, 0)] * N
+    assert result.clamps == [(k, 0, True) for k in range(N)]
 
     alc.accumulators = [(-top + 100, 0)] * N
     result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=-32768))
     assert result.accumulators == [(-top - 1, 0)] * N
+    assert result.clamps == [(k, 0, False) for k in range(N)]
 
 
 def test_accumulator_saturates_on_quadrature():
@@ -449,14 +457,129 @@
     alc.accumulators = [(0, bottom + 5)] * N
     result = alc.iteration(model.stream_beats(observation), model.stream_beats(reference), model.Registers(xspec_shift=6, threshold=100))
     levelled = 0
-    for a, e, m in zip(result.rotated, result.errors, result.accumulators):
+    for k, (a, e, m) in enumerate(zip(result.rotated, result.errors, result.accumulators)):
         if e != (0, 0):
             assert a[1] > 100
             assert m[1] == bottom
+            assert (k, 1, False) in result.clamps
             levelled += 1
         else:
             assert m[1] == bottom + 5
     assert levelled > N // 2
+    assert len(result.clamps) == levelled
+
+
+# constant streams put every sample in bin 0, so only bin 0 has a cross-spectrum
+def dc_beats(observation, reference):
+    return model.stream_beats([observation] * N), model.stream_beats([reference] * N)
+
+
+def test_sums_at_the_limits_are_not_clamps():
+    top = (1 << 23) - 1
+    alc = model.Alc()
+    alc.accumulators = [(top - 32767, 0)] * N
+    result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=32767))
+    assert result.accumulators == [(top, 0)] * N
+    assert result.clamps == [] and not result.saturated
+
+    alc.accumulators = [(-top - 1 + 32768, 0)] * N
+    result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=-32768))
+    assert result.accumulators == [(-top - 1, 0)] * N
+    assert not result.saturated
+
+    # a saturated accumulator with no error stays where it is
+    result = alc.iteration(zero_beats(), zero_beats(), model.Registers(tone_power=0))
+    assert result.accumulators == [(-top - 1, 0)] * N
+    assert not result.saturated
+
+
+def test_clamps_by_part_and_direction():
+    top = (1 << 23) - 1
+    obs_beats, ref_beats = dc_beats((1000, -1000), (1000, 0))
+    regs = model.Registers(xspec_shift=0, tone_power=0)
+    alc = model.Alc()
+    alc.accumulators = [(0, top - 100)] + [(0, 0)] * (N - 1)
+    result = alc.iteration(obs_beats, ref_beats, regs)
+    assert result.rotated[0] == (32767, -32768)
+    assert result.errors[0] == (-32767, 32768)
+    assert result.clamps == [(0, 1, True)]
+    assert result.accumulators[0] == (-32767, top)
+
+    alc.accumulators = [(-top + 100, 0)] * N
+    result = alc.iteration(obs_beats, ref_beats, regs)
+    assert result.clamps == [(0, 0, False)]
+
+    obs_beats, ref_beats = dc_beats((-1000, 1000), (1000, 0))
+    alc.accumulators = [(top - 100, -top + 100)] + [(0, 0)] * (N - 1)
+    result = alc.iteration(obs_beats, ref_beats, regs)
+    assert result.rotated[0] == (-32768, 32767)
+    assert result.clamps == [(0, 0, True), (0, 1, False)]
+    assert result.accumulators[0] == (top, -top - 1)
+
+
+def test_update_iteration_reports_clamps():
+    top = (1 << 23) - 1
+    alc = model.Alc()
+    alc.accumulators = [(top, 0)] * N
+    result = alc.iteration(zero_beats(), zero_beats(), model.Registers(update_log2=0, tone_power=1, step=15))
+    assert result.update
+    assert result.accumulators == [(0, 0)] * N
+    assert result.corrections == [(16384 + 256, 0)] * N
+    assert len(result.clamps) == N
+    assert alc.acc_sat
+
+
+def test_quadrature_sum_reach():
+    # the Q error lies in -32767 to 32768, and at most 256 bin passes add to an accumulator between
+    # two clears, so only a positive Q sum can clamp, and only in the 256th pass, an update
+    regs = model.Registers(xspec_shift=0, tone_power=0, update_log2=8)
+    alc = model.Alc()
+    alc.completed = 254
+    alc.accumulators = [(0, 254 * 32768)] + [(0, 0)] * (N - 1)
+    obs_beats, ref_beats = dc_beats((1000, -1000), (1000, 0))
+    result = alc.iteration(obs_beats, ref_beats, regs)
+    assert not result.update and not result.saturated
+    assert result.accumulators[0] == (-32767, 255 * 32768)
+    result = alc.iteration(obs_beats, ref_beats, regs)
+    assert result.update
+    assert result.clamps == [(0, 1, True)]
+
+    alc.reset()
+    alc.completed = 255
+    alc.accumulators = [(0, -255 * 32767)] + [(0, 0)] * (N - 1)
+    obs_beats, ref_beats = dc_beats((1000, 1000), (1000, 0))
+    result = alc.iteration(obs_beats, ref_beats, model.Registers(xspec_shift=0, tone_power=32767, update_log2=8))
+    assert result.update
+    assert result.errors[0] == (0, -32767)
+    assert not result.saturated
+    assert result.accumulators[0] == (0, 0)
+
+
+def test_acc_sat_flag():
+    top = (1 << 23) - 1
+    alc = model.Alc()
+    assert not alc.acc_sat and alc.status_word() == 0
+    regs = model.Registers(tone_power=32767)
+    alc.iteration(zero_beats(), zero_beats(), regs)
+    assert not alc.acc_sat
+
+    alc.accumulators = [(top, 0)] * N
+    alc.iteration(zero_beats(), zero_beats(), regs)
+    assert alc.acc_sat and alc.status_word() == 4
+    alc.accumulators = [(0, 0)] * N
+    assert not alc.iteration(zero_beats(), zero_beats(), regs).saturated
+    assert alc.acc_sat
+    alc.write_status(0xFFFFFFFB)
+    assert alc.acc_sat
+    alc.write_status(4)
+    assert not alc.acc_sat
+
+    alc.accumulators = [(top, 0)] * N
+    alc.iteration(zero_beats(), zero_beats(), regs)
+    alc.abort()
+    assert alc.acc_sat
+    alc.reset()
+    assert not alc.acc_sat and alc.accumulators == [(0, 0)] * N
 
 
 def test_update_interval():
