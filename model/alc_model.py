import math
from dataclasses import dataclass, field

POINTS = 512
INDEX_BITS = 9
STAGES = 9
BEATS = 256
SAMPLES_PER_BEAT = 8
BEATS_PER_PERIOD = POINTS // SAMPLES_PER_BEAT
TAPS = 64

SAMPLE_BITS = 16
ACCUMULATOR_BITS = 24
TAP_BITS = 18

CORRECTION_UNITY = (0x4000, 0)
MAX_UPDATE_LOG2 = 8
COUNT_MODULUS = 1 << 16


# rounding and saturation

def rhe(x, s):
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# memory locations

def buffer_location(position):
    return parity(position), position >> 1


def table_location(k):
    return k & 1, k >> 1


# twiddle ROM

QUARTER = [int(math.floor(32768 * math.sin(2 * math.pi * i / POINTS) + 0.5)) for i in range(129)]
QUARTER[128] = 32768


def twiddle(m):
    q, r = divmod(m % POINTS, 128)
    if q == 0:
        return QUARTER[128 - r], QUARTER[r]
    if q == 1:
        return -QUARTER[r], QUARTER[128 - r]
    if q == 2:
        return -QUARTER[128 - r], -QUARTER[r]
    return QUARTER[r], -QUARTER[128 - r]


def w_forward(m):
    c, s = twiddle(m)
    return (c, -s)


def w_inverse(m):
    return twiddle(m)


def window(n):
    if not -TAPS // 2 <= n < TAPS // 2:
        raise ValueError(f"window index {n} outside -32..31")
    c, _ = twiddle((8 * n) % POINTS)
    return (32768 + c) // 2


# butterfly and transforms

def butterfly(u, v, w):
    tr, ti = cmul(v, w)
    ur = u[0] << 15
    ui = u[1] << 15
    upper = (sat(rhe(ur + tr, 16), SAMPLE_BITS), sat(rhe(ui + ti, 16), SAMPLE_BITS))
    lower = (sat(rhe(ur - tr, 16), SAMPLE_BITS), sat(rhe(ui - ti, 16), SAMPLE_BITS))
    return upper, lower


def _forward_schedule():
    schedule = []
    for stage in range(1, STAGES + 1):
        span = 1 << (STAGES - stage)
        for b in range(POINTS // 2):
            group = b // span
            p0 = group * 2 * span + b % span
            schedule.append((p0, p0 + span, w_forward(bitrev(group, stage - 1) * span)))
    return schedule


def _inverse_schedule():
    schedule = []
    for stage in range(1, STAGES + 1):
        span = 1 << (stage - 1)
        for b in range(POINTS // 2):
            p0 = (b // span) * 2 * span + b % span
            schedule.append((p0, p0 + span, w_inverse((b % span) << (STAGES - stage))))
    return schedule


FORWARD_SCHEDULE = _forward_schedule()
INVERSE_SCHEDULE = _inverse_schedule()


def _transform(buf, schedule):
    if len(buf) != POINTS:
        raise ValueError(f"buffer holds {len(buf)} values, expected {POINTS}")
    data = [(int(i), int(q)) for i, q in buf]
    for p0, p1, w in schedule:
        data[p0], data[p1] = butterfly(data[p0], data[p1], w)
    return data


def forward(buf):
    return _transform(buf, FORWARD_SCHEDULE)


def inverse(buf):
    return _transform(buf, INVERSE_SCHEDULE)


# bin k of a spectrum sits at position bitrev(k, 9)

def to_positions(by_bin):
    buf = [None] * POINTS
    for k, value in enumerate(by_bin):
        buf[bitrev(k, INDEX_BITS)] = value
    return buf


def to_bins(buf):
    return [buf[bitrev(k, INDEX_BITS)] for k in range(POINTS)]


# sample packing

def pack_word(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_word(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_beat(samples):
    if len(samples) != SAMPLES_PER_BEAT:
        raise ValueError(f"beat holds {len(samples)} samples, expected {SAMPLES_PER_BEAT}")
    beat = 0
    for j, sample in enumerate(samples):
        beat |= pack_word(sample) << (32 * j)
    return beat


def unpack_beat(beat):
    return [unpack_word(beat >> (32 * j)) for j in range(SAMPLES_PER_BEAT)]


def pack_accumulator(value):
    i, q = value
    return ((q & 0xFFFFFF) << 24) | (i & 0xFFFFFF)


def unpack_accumulator(word):
    return signed(word, 24), signed(word >> 24, 24)


# capture

def stream_beats(signal, periods=4):
    if len(signal) != POINTS:
        raise ValueError(f"signal period holds {len(signal)} samples, expected {POINTS}")
    beats = []
    for c in range(periods * BEATS_PER_PERIOD):
        first = SAMPLES_PER_BEAT * (c % BEATS_PER_PERIOD)
        beats.append(pack_beat(signal[first:first + SAMPLES_PER_BEAT]))
    return beats


def capture(beats):
    if len(beats) != BEATS:
        raise ValueError(f"capture takes {BEATS} beats, got {len(beats)}")
    buf = [None] * POINTS
    for c, beat in enumerate(beats):
        p = c // BEATS_PER_PERIOD
        samples = unpack_beat(beat)
        n = SAMPLES_PER_BEAT * (c % BEATS_PER_PERIOD) + 2 * p
        buf[n] = samples[2 * p]
        buf[n + 1] = samples[2 * p + 1]
    return buf


# tap frame

def gain_word(correction, tap_shift):
    shift = 2 + tap_shift
    return (sat(correction[0] << shift, TAP_BITS), sat(correction[1] << shift, TAP_BITS))


def tap_values(impulse, tap_shift):
    taps = []
    shift = 13 - tap_shift
    for n in range(-TAPS // 2, TAPS // 2):
        hr, hi = impulse[n % POINTS]
        weight = window(n)
        taps.append((sat(rhe(hr * weight, shift), TAP_BITS), sat(rhe(hi * weight, shift), TAP_BITS)))
    return taps


def pack_tap(value):
    i, q = value
    return ((q & 0x3FFFF) << 18) | (i & 0x3FFFF)


def unpack_tap(word):
    return signed(word, 18), signed(word >> 18, 18)


def frame_words(taps, gain):
    if len(taps) != TAPS:
        raise ValueError(f"frame takes {TAPS} taps, got {len(taps)}")
    return [pack_tap(tap) for tap in taps] + [pack_tap(gain)]


# registers

ADDRESS = {
    "ID": 0x00,
    "CONTROL": 0x04,
    "STATUS": 0x08,
    "TONE_POWER": 0x0C,
    "STEP": 0x10,
    "REF_BIN": 0x14,
    "XSPEC_SHIFT": 0x18,
    "THRESHOLD": 0x1C,
    "DELAY": 0x20,
    "PEAK": 0x24,
    "ITERATION": 0x28,
    "PORT_STATUS": 0x2C,
}

ID_VALUE = 0x414C4301


@dataclass
class Registers:
    run: int = 0
    tap_shift: int = 0
    update_log2: int = 4
    tone_power: int = 0x4000
    step: int = 5
    ref_bin: int = 0
    xspec_shift: int = 6
    threshold: int = 0

    def control_word(self):
        return (self.run & 1) | ((self.tap_shift & 3) << 4) | ((self.update_log2 & 15) << 8)

    def writes(self):
        return [
            (ADDRESS["TONE_POWER"], self.tone_power & 0xFFFF),
            (ADDRESS["STEP"], self.step & 0xF),
            (ADDRESS["REF_BIN"], self.ref_bin & 0x1FF),
            (ADDRESS["XSPEC_SHIFT"], self.xspec_shift & 0x1F),
            (ADDRESS["THRESHOLD"], self.threshold & 0x1FFFF),
            (ADDRESS["CONTROL"], self.control_word()),
        ]

    # field values as the block reads them, wider inputs are truncated to the field
    def fields(self):
        return {
            "tap_shift": self.tap_shift & 3,
            "update_interval": 1 << min(self.update_log2 & 15, MAX_UPDATE_LOG2),
            "tone_power": signed(self.tone_power, 16),
            "step": self.step & 0xF,
            "ref_bin": self.ref_bin & 0x1FF,
            "xspec_shift": self.xspec_shift & 0x1F,
            "threshold": self.threshold & 0x1FFFF,
        }


# iteration

@dataclass
class IterationResult:
    delay: int
    peak: int
    update: bool
    cross: list
    rotated: list
    accumulators: list
    corrections: list
    taps: list = None
    # tap frame fields, the Q2.14 value stays in corrections
    gain: tuple = None
    frame: list = None
    observation_spectrum: list = field(default_factory=list)
    reference_spectrum: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    correlation: list = field(default_factory=list)
    impulse: list = None
    completed: int = 0
    started: int = 0


def find_peak(correlation):
    delay = 0
    peak = -1
    for n, (cr, ci) in enumerate(correlation):
        magnitude = cr * cr + ci * ci
        if magnitude > peak:
            delay = n
            peak = magnitude
    return delay, peak


class Alc:
    def __init__(self):
        self.reset()

    def reset(self):
        self.accumulators = [(0, 0)] * POINTS
        self.corrections = [CORRECTION_UNITY] * POINTS
        self.delay = 0
        self.peak = 0
        self.completed = 0
        self.started = 0

    def iteration_word(self):
        return (self.started << 16) | self.completed

    def is_update(self, regs):
        return (self.completed + 1) % regs.fields()["update_interval"] == 0

    def abort(self, started=True):
        if started:
            self.started = (self.started + 1) % COUNT_MODULUS

    def iteration(self, obs_beats, ref_beats, regs=None):
        regs = Registers() if regs is None else regs
        shadow = regs.fields()
        update = self.is_update(regs)
        observation = capture(obs_beats)
        reference = capture(ref_beats)
        self.started = (self.started + 1) % COUNT_MODULUS

        observation = forward(observation)
        reference = forward(reference)
        observation_spectrum = to_bins(observation)
        reference_spectrum = to_bins(reference)

        d = self.delay
        target = shadow["tone_power"]
        cross = []
        rotated = []
        errors = []
        accumulators = list(self.accumulators)
        corrections = list(self.corrections)
        gain_correction = None

        # bin pass
        for k in range(POINTS):
            position = bitrev(k, INDEX_BITS)

            pr, pi = cmul(observation[position], conj(reference[position]))
            c = (sat(rhe(pr, shadow["xspec_shift"]), SAMPLE_BITS), sat(rhe(pi, shadow["xspec_shift"]), SAMPLE_BITS))
            observation[position] = c
            cross.append(c)

            dr, di = cmul(c, w_inverse((k * d) % POINTS))
            a = (sat(rhe(dr, 15), SAMPLE_BITS), sat(rhe(di, 15), SAMPLE_BITS))
            rotated.append(a)

            if abs(a[0]) + abs(a[1]) < shadow["threshold"]:
                e = (0, 0)
            else:
                e = (target - a[0], -a[1])
            errors.append(e)

            m = accumulators[k]
            n = (sat(m[0] + e[0], ACCUMULATOR_BITS), sat(m[1] + e[1], ACCUMULATOR_BITS))

            if update:
                f = corrections[k]
                g = (sat(f[0] + rhe(n[0], shadow["step"]), SAMPLE_BITS), sat(f[1] + rhe(n[1], shadow["step"]), SAMPLE_BITS))
                corrections[k] = g
                accumulators[k] = (0, 0)
                reference[position] = g
                if k == shadow["ref_bin"]:
                    gain_correction = g
            else:
                accumulators[k] = n

        # alignment
        correlation = inverse(observation)
        delay, peak = find_peak(correlation)

        taps = None
        gain = None
        frame = None
        impulse = None
        if update:
            impulse = inverse(reference)
            taps = tap_values(impulse, shadow["tap_shift"])
            gain = gain_word(gain_correction, shadow["tap_shift"])
            frame = frame_words(taps, gain)

        self.accumulators = accumulators
        self.corrections = corrections
        self.delay = delay
        self.peak = peak
        self.completed = (self.completed + 1) % COUNT_MODULUS

        return IterationResult(
            delay=delay,
            peak=peak,
            update=update,
            cross=cross,
            rotated=rotated,
            accumulators=list(accumulators),
            corrections=list(corrections),
            taps=taps,
            gain=gain,
            frame=frame,
            observation_spectrum=observation_spectrum,
            reference_spectrum=reference_spectrum,
            errors=errors,
            correlation=correlation,
            impulse=impulse,
            completed=self.completed,
            started=self.started,
        )
