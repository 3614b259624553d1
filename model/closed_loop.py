import argparse
import cmath
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass

import alc_model as model

POINTS = model.POINTS
HALF = POINTS // 2
LIMITS = (0.05, 0.01)


@dataclass
class Case:
    name: str
    tau: float = 0.0
    gain: float = 0.7
    phase: float = 0.0
    tilt_db: float = 0.0
    bow_db: float = 0.0
    edge_gap: int = 0
    threshold: int = 0
    ref_bin: int = 0
    old_first: bool = False
    updates: int = 100


# path delay d + tau, d whole
DELAY = 5
LAST = 20

CASES = [
    Case("flat", tau=0.0),
    *[Case(f"tau {tau} gain {gain}", tau=tau, gain=gain)
      for tau in (0.02, 0.08, 0.125, 0.225, 0.35) for gain in (0.5, 0.9)],
    *[Case(f"tilt {tilt:+} dB", tilt_db=tilt) for tilt in (-2.0, -1.0, 1.0, 2.0)],
    *[Case(f"bow {bow:+} dB", bow_db=bow) for bow in (-4.0, 4.0)],
    Case("tau 0.08 ref_bin 255", tau=0.08, ref_bin=255, updates=30),
    Case("tau 0.08 gap 8", tau=0.08, edge_gap=8, threshold=4000),
    Case("tau 0.35 gap 8", tau=0.35, edge_gap=8, threshold=4000),
    Case("tilt +2 dB gap 8", tilt_db=2.0, edge_gap=8, threshold=4000),
    Case("phase 45 new taps", phase=45.0, gain=0.7071, updates=10),
    Case("phase 45 old taps", phase=45.0, gain=0.7071, old_first=True, updates=10),
]


def transform(values, inverse=False):
    data = list(values)
    j = 0
    for i in range(1, POINTS):
        bit = POINTS >> 1
        while j & bit:
            j ^= bit
            bit >>= 1
        j |= bit
        if i < j:
            data[i], data[j] = data[j], data[i]

    sign = 1 if inverse else -1
    size = 2
    while size <= POINTS:
        step = cmath.exp(sign * 2j * math.pi / size)
        for start in range(0, POINTS, size):
            w = 1
            for k in range(size // 2):
                upper = data[start + k]
                lower = data[start + k + size // 2] * w
                data[start + k] = upper + lower
                data[start + k + size // 2] = upper - lower
                w *= step
        size <<= 1

    if inverse:
        return [x / POINTS for x in data]
    return data


def signed_bin(k):
    return k - POINTS if k >= HALF else k


def has_tone(k, edge_gap):
    return -HALF + edge_gap <= signed_bin(k) < HALF - edge_gap


def to_samples(values):
    return [(model.sat(round(x.real), 16), model.sat(round(x.imag), 16)) for x in values]


# full-scale chirp, or a quadratic-phase multitone without the edge bins
def reference_signal(edge_gap):
    if edge_gap == 0:
        return to_samples([32767 * cmath.exp(1j * math.pi * n * n / POINTS) for n in range(POINTS)])
    spectrum = [cmath.exp(1j * math.pi * signed_bin(k) ** 2 / POINTS) if has_tone(k, edge_gap) else 0
                for k in range(POINTS)]
    signal = transform(spectrum, inverse=True)
    peak = max(max(abs(x.real), abs(x.imag)) for x in signal)
    return to_samples([x * 32000 / peak for x in signal])


# equalizer with the last frame's taps, then gain, phase and delay, with a
# linear tilt that steps at the band edges or a bow that is smooth there
def observe(reference, taps, case):
    source = [complex(*x) for x in reference]
    if taps is None:
        equalized = source
    else:
        equalized = [0j] * POINTS
        for index, (tap_i, tap_q) in enumerate(taps):
            lag = index - model.TAPS // 2
            tap = complex(tap_i, tap_q) / 65536
            for n in range(POINTS):
                equalized[n] += tap * source[(n - lag) % POINTS]

    spectrum = transform(equalized)
    for k in range(POINTS):
        s = signed_bin(k)
        level_db = case.tilt_db * s / HALF + case.bow_db * math.cos(2 * math.pi * s / POINTS)
        magnitude = case.gain * 10 ** (level_db / 20)
        angle = math.radians(case.phase) - 2 * math.pi * s * (DELAY + case.tau) / POINTS
        spectrum[k] *= magnitude * cmath.exp(1j * angle)
    return to_samples(transform(spectrum, inverse=True))


def saturated(entry):
    return any(x in (32767, -32768) for x in entry)


def run_case(case):
    reference = reference_signal(case.edge_gap)
    reference_beats = model.stream_beats(reference)
    registers = model.Registers(run=1, ref_bin=case.ref_bin, threshold=case.threshold)
    interval = registers.fields()["update_interval"]
    target = registers.tone_power
    levelled = [k for k in range(POINTS) if has_tone(k, case.edge_gap)]

    block = model.Alc()
    taps = None
    observation = observe(reference, taps, case)
    previous = observation
    worst = {k: 0.0 for k in levelled}
    inner = []
    first_saturation = None
    gain_words = []
    for update in range(1, case.updates + 1):
        for iteration in range(interval):
            stale = case.old_first and iteration == 0
            beats = model.stream_beats(previous if stale else observation)
            result = block.iteration(beats, reference_beats, registers)

        errors = {k: abs(complex(*result.rotated[k]) - target) / target for k in levelled}
        if update > case.updates - LAST:
            for k in levelled:
                worst[k] = max(worst[k], errors[k])
        inner.append(max(errors[k] for k in levelled if abs(signed_bin(k)) <= 128))
        count = sum(saturated(entry) for entry in result.corrections)
        if count and first_saturation is None:
            first_saturation = update
        gain_words.append(result.gain)

        previous = observation
        taps = result.taps
        observation = observe(reference, taps, case)

    # bins from each edge inward up to the innermost one above the limit
    extents = []
    for limit in LIMITS:
        upper = [HALF - 1 - signed_bin(k) for k in levelled if signed_bin(k) >= 0 and worst[k] > limit]
        lower = [signed_bin(k) + HALF for k in levelled if signed_bin(k) < 0 and worst[k] > limit]
        extents.append(tuple(max(side) + 1 - case.edge_gap if side else 0 for side in (upper, lower)))

    ratios = [inner[i + 1] / inner[i] for i in range(2, min(8, len(inner) - 1))]
    return {
        "case": case,
        "edge": tuple(f"{errors[k]:.3f}" if k in errors else "-" for k in (HALF - 1, HALF)),
        "extents": extents,
        "worst": max(worst.values()) if case.updates > LAST else None,
        "beyond": max((worst[k] for k in levelled if abs(signed_bin(k) + 0.5) < HALF - 32), default=0.0),
        "first_saturation": first_saturation,
        "saturated": count,
        "ratio": math.prod(ratios) ** (1 / len(ratios)),
        "gain_words": gain_words,
    }


# error left per update by the per-bin loop, largest root of its recurrence
def rate(g, old_first):
    if not old_first:
        return abs(1 - g)
    linear = 1 - 15 * g / 16
    root = cmath.sqrt(linear * linear - g / 4)
    return max(abs((linear + root) / 2), abs((linear - root) / 2))


def phase_bound(magnitude, old_first):
    low, high = 0.0, 90.0
    for _ in range(50):
        middle = (low + high) / 2
        if rate(magnitude * cmath.exp(1j * math.radians(middle)), old_first) < 1:
            low = middle
        else:
            high = middle
    return low


def loop_figures():
    magnitudes = [m / 100 for m in range(50, 91)]
    print("per-bin loop at |g| 0.5 to 0.9, new taps: e(n+1) = (1 - g) e(n), "
          "old taps in the first capture: e(n+1) = (1 - 15g/16) e(n) - (g/16) e(n-1)")
    print("taps | bound at 0.9 | bound at 0.5 | left within 15 | left at 30 | left at 45 | left at 60")
    for old_first in (False, True):
        within = max(rate(m * cmath.exp(1j * math.radians(p)), old_first) for m in magnitudes for p in range(16))
        left = [max(rate(m * cmath.exp(1j * math.radians(p)), old_first) for m in magnitudes) for p in (30, 45, 60)]
        print(" | ".join(["old" if old_first else "new", f"{phase_bound(0.9, old_first):.1f}",
                          f"{phase_bound(0.5, old_first):.1f}", f"{within:.3f}", *[f"{x:.3f}" for x in left]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--case", action="append", help="run only the named cases")
    args = parser.parse_args()

    cases = CASES
    if args.case:
        unknown = set(args.case) - {case.name for case in CASES}
        if unknown:
            parser.error(f"unknown case {sorted(unknown)}")
        cases = [case for case in CASES if case.name in args.case]

    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_case, cases))

    print("# written by model/closed_loop.py (make loop-figures)")
    print("reference model in closed loop, reset register values, RUN 1, "
          f"path delay {DELAY} + tau samples")
    print(f"error |A - TONE_POWER| / TONE_POWER of levelled bins; extents count bins from each edge "
          f"(255 down, -256 up) whose error exceeded the limit in any of the last {LAST} updates, "
          "worst is the largest error there, inner that of bins -224 to 223")
    print("ratio is the mean rate from each of updates 3 to 8 to the next of the largest error "
          "of bins -128 to 128, first sat the first update with a saturated correction entry")
    header = ("case", "updates", "err 255", "err 256", ">5% +edge", ">5% -edge", ">1% +edge", ">1% -edge",
              "worst", "inner", "first sat", "sat entries", "ratio 3-8")
    print(" | ".join(header))
    for result in results:
        case = result["case"]
        extents = ["-"] * 4
        worst = ["-"] * 2
        if result["worst"] is not None:
            extents = [str(count) for pair in result["extents"] for count in pair]
            worst = [f"{result['worst']:.4f}", f"{result['beyond']:.4f}"]
        row = (case.name, str(case.updates), *result["edge"], *extents, *worst,
               str(result["first_saturation"]), str(result["saturated"]), f"{result['ratio']:.3f}")
        print(" | ".join(row))

    loop_figures()
    for result in results:
        if result["case"].ref_bin:
            words = result["gain_words"]
            print(f"{result['case'].name}: gain word by update "
                  + " ".join(f"{n + 1}:{w[0]},{w[1]}" for n, w in enumerate(words)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
