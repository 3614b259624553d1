import argparse
import cmath
import json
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
    delay: int = 5
    row: str = ""


# path delay d + tau, d whole
DELAY = 5
LAST = 20

# the sweep behind the band-edge table: each row over whole-sample delays,
# either sign, |g| 0.5 and 0.9 for a delay and 0.7 for a gain slope, and
# either first-capture case, then further fractional delays for the rise of
# the inner bins after the edge entries saturate; the bounds come from
# SWEEP_DELAYS and RISE_DELAYS and are then checked on CHECK_DELAYS and on
# RISE_CHECKS, which no bound uses
SWEEP_DELAYS = (0, 1, 5, 33, 77, 119, 150, 188, 211, 256, 290, 328, 339, 400, 455, 510)
RISE_DELAYS = (1, 5, 77, 119, 188, 256, 328, 339)
RISE_TAUS = (0.12, 0.13, 0.14, 0.15, 0.16, 0.17, 0.18, 0.19, 0.2, 0.278)
CHECK_DELAYS = (3, 64, 99, 177, 263, 377, 431, 489)
# paths off the sweep's grid: whole-sample delay, tau, |g| and old taps in
# the first capture
RISE_CHECKS = ((143, -0.189, 0.68, False), (446, -0.156, 0.59, False), (67, 0.152, 0.72, False),
               (507, 0.19, 0.85, True), (399, 0.191, 0.55, False), (262, -0.139, 0.75, True),
               (491, -0.147, 0.74, False), (452, 0.137, 0.54, False), (203, 0.139, 0.73, False),
               (202, 0.149, 0.68, True))


def table_cases(delays, old_first):
    first = "old" if old_first else "new"
    cases = []
    for d in delays:
        for gain in (0.5, 0.9):
            cases.append(Case(f"whole d {d} gain {gain} {first}", gain=gain, delay=d,
                              old_first=old_first, row="whole-sample delay"))
            for tau in (0.02, 0.08, 0.35):
                for sign in (1, -1):
                    cases.append(Case(f"tau {sign * tau:+} d {d} gain {gain} {first}", tau=sign * tau,
                                      gain=gain, delay=d, old_first=old_first, row=f"tau {tau} sample"))
        for slope in (1.0, 2.0):
            for sign in (1, -1):
                cases.append(Case(f"tilt {sign * slope:+} dB d {d} {first}", tilt_db=sign * slope, delay=d,
                                  old_first=old_first, row=f"gain slope +-{slope:g} dB"))
    return cases


def sweep_cases():
    cases = []
    for old_first in (False, True):
        first = "old" if old_first else "new"
        cases += table_cases(SWEEP_DELAYS, old_first)
        for d in RISE_DELAYS:
            for gain in (0.5, 0.66, 0.9):
                for tau in RISE_TAUS:
                    for sign in (1, -1):
                        cases.append(Case(f"tau {sign * tau:+} d {d} gain {gain} {first}", tau=sign * tau,
                                          gain=gain, delay=d, old_first=old_first, row=f"tau {tau} sample"))
    for old_first in (False, True):
        cases += table_cases(CHECK_DELAYS, old_first)
    for d, tau, gain, old_first in RISE_CHECKS:
        first = "old" if old_first else "new"
        cases.append(Case(f"tau {tau:+} d {d} gain {gain} {first}", tau=tau, gain=gain, delay=d,
                          old_first=old_first, row="rise check"))
    return cases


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
        angle = math.radians(case.phase) - 2 * math.pi * s * (case.delay + case.tau) / POINTS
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
    band = []
    first_saturation = None
    first_both = None
    edge_part = {}
    edge_both = {}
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
        band.append(max(errors[k] for k in levelled if abs(signed_bin(k) + 0.5) < HALF - 32))
        count = sum(saturated(entry) for entry in result.corrections)
        if count and first_saturation is None:
            first_saturation = update
        if first_both is None and any(all(x in (32767, -32768) for x in entry) for entry in result.corrections):
            first_both = update
        for k in (HALF - 1, HALF):
            entry = result.corrections[k]
            if k not in edge_part and saturated(entry):
                edge_part[k] = update
            if k not in edge_both and all(x in (32767, -32768) for x in entry):
                edge_both[k] = update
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
        "band": band,
        "first_both": first_both,
        "edge_part": edge_part,
        "edge_both": edge_both,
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


def sweep_record(result):
    case = result["case"]
    return {
        "name": case.name, "row": case.row, "tau": case.tau, "tilt_db": case.tilt_db, "gain": case.gain,
        "delay": case.delay, "old_first": case.old_first, "updates": case.updates,
        "extents": result["extents"], "worst": result["worst"], "inner": result["beyond"],
        "first_saturation": result["first_saturation"], "first_both": result["first_both"],
        "edge_part": {str(k): v for k, v in result["edge_part"].items()},
        "edge_both": {str(k): v for k, v in result["edge_both"].items()},
        "band": [round(x, 6) for x in result["band"]],
    }


def run_sweep(path, jobs):
    cases = sweep_cases()
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        records = [sweep_record(result) for result in pool.map(run_case, cases)]
    with open(path, "w") as out:
        json.dump(records, out)
    print(f"{len(records)} runs written to {path}")


TABLE_ROWS = ("whole-sample delay", "tau 0.02 sample", "tau 0.08 sample", "tau 0.35 sample",
              "gain slope +-1 dB", "gain slope +-2 dB")
RISE_ROWS = ("tau 0.02 sample", "tau 0.08 sample", *[f"tau {tau} sample" for tau in RISE_TAUS],
             "tau 0.35 sample", "gain slope +-1 dB", "gain slope +-2 dB")
MARGIN = 1.1
EXAMPLES = ("tau +0.08 d 339 gain 0.9 new", "tau +0.08 d 1 gain 0.9 new", "tilt -1.0 dB d 328 new",
            "tau -0.278 d 188 gain 0.66 new", "tau +0.278 d 188 gain 0.9 old", "tau +0.35 d 188 gain 0.9 new",
            "tau -0.189 d 143 gain 0.68 new", "tau +0.139 d 203 gain 0.73 new")
COLUMNS = {
    ">5% per edge": lambda r: max(r["extents"][0]),
    ">1% per edge": lambda r: max(r["extents"][1]),
    "inner %": lambda r: 100 * r["inner"],
    "first sat": lambda r: r["first_saturation"] if r["first_saturation"] is not None else math.inf,
}


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def bound_of(column, values):
    if column == "first sat":
        low = min(values)
        return low if low == math.inf else math.floor(low / MARGIN)
    high = max(values)
    if column == "inner %":
        return round_up(high * MARGIN, 0.01 if high < 1 else 0.1)
    return math.ceil(high * MARGIN - 1e-9)


def within(column, value, bound):
    return value >= bound if column == "first sat" else value <= bound + 1e-9


def show(column, value):
    if value == math.inf:
        return "none"
    return f"{value:.3f}" if column == "inner %" else str(value)


# the largest rise of the error of bins -224 to 223 over its lowest value in
# earlier updates, from the largest of updates 1 to 3 on (the first iteration
# rotates with DELAY 0): the update of that lowest value, the update of the
# peak, and the rise
def rise(band):
    low = max(range(3), key=lambda n: band[n])
    best = (low, low, 0.0)
    for n in range(low + 1, len(band)):
        if band[n] < band[low]:
            low = n
        if band[n] - band[low] > best[2]:
            best = (low, n, band[n] - band[low])
    return best[0] + 1, best[1] + 1, best[2]


def sweep_summary(path):
    with open(path) as source:
        records = json.load(source)
    names = [case.name for case in sweep_cases()]
    if [r["name"] for r in records] != names:
        print(f"error: the runs in {path} are not the sweep's {len(names)} runs")
        return 1
    derived = [r for r in records if r["delay"] not in CHECK_DELAYS and r["row"] != "rise check"]
    held = [r for r in records if r["delay"] in CHECK_DELAYS or r["row"] == "rise check"]

    print("# written by model/closed_loop.py --summary (make loop-sweep)")
    print(f"{len(records)} runs of the reference model in closed loop, reset register values, RUN 1, "
          "a full-scale chirp, 100 updates each")
    print(f"table rows over whole-sample delays d = {', '.join(map(str, SWEEP_DELAYS))}, either sign of tau "
          "or of the slope, |g| 0.5 and 0.9 for a delay, 0.7 for a slope, new or old taps in the first capture")
    print(f"rise rows add tau {', '.join(map(str, RISE_TAUS))} of either sign at |g| 0.5, 0.66 and 0.9 over d = "
          f"{', '.join(map(str, RISE_DELAYS))}")
    print(f"check runs: the table rows over d = {', '.join(map(str, CHECK_DELAYS))}, and the rise checks "
          f"{', '.join(r['name'] for r in records if r['row'] == 'rise check')}, used by no bound")
    print("extents count bins from each edge inward to the innermost bin above the limit in any of the last "
          f"{LAST} updates; inner is the worst error of bins -224 to 223 there; first sat the first update "
          "with a saturated correction entry (either part)")
    print()
    print("band-edge table from the runs at the sweep's delays: smallest and largest over the row's runs, the "
          "run giving the largest (earliest for first sat), the value at d 5 with a positive tau or slope and "
          f"new taps, and the bound with a margin of {MARGIN:g}")
    print("row | runs | column | min | max | at | d 5 positive new | bound")
    bounds = {}
    for row in TABLE_ROWS:
        runs = [r for r in derived if r["row"] == row]
        base = [r for r in runs if r["delay"] == 5 and r["tau"] >= 0 and r["tilt_db"] >= 0 and not r["old_first"]]
        for column, value in COLUMNS.items():
            values = [value(r) for r in runs]
            earliest = column == "first sat"
            chosen = (min if earliest else max)(runs, key=value)
            bound = bound_of(column, values)
            bounds[(row, column)] = bound
            base_value = (min if earliest else max)(value(r) for r in base)
            print(" | ".join([row, str(len(runs)), column, show(column, min(values)), show(column, max(values)),
                              chosen["name"], show(column, base_value), show(column, bound)]))
    print()

    print("check of the bounds on the check runs: their worst value (earliest for first sat) against the bound")
    print("row | runs | column | worst | at | bound | within")
    failed = 0
    for row in TABLE_ROWS:
        runs = [r for r in held if r["row"] == row]
        for column, value in COLUMNS.items():
            chosen = (min if column == "first sat" else max)(runs, key=value)
            ok = all(within(column, value(r), bounds[(row, column)]) for r in runs)
            failed += not ok
            print(" | ".join([row, str(len(runs)), column, show(column, value(chosen)), chosen["name"],
                              show(column, bounds[(row, column)]), "yes" if ok else "NO"]))
    print()

    print("rise of bins -224 to 223: the largest rise of its error over its lowest value in earlier updates (from "
          "the largest of updates 1 to 3 on); rise updates the updates from that lowest value to the peak; peak - sat "
          "the peak's update less the first saturated update; last above is the last update in which the error "
          "exceeded the row's inner bound; all runs of the row, check runs included")
    print("row | runs | first sat | largest rise | at | rise updates | peak - sat | last above")
    for row in RISE_ROWS:
        runs = [r for r in records if r["row"] == row]
        rows = [(r, *rise(r["band"])) for r in runs]
        largest = max(rows, key=lambda x: x[3])
        sats = [r["first_saturation"] for r in runs]
        lags = [peak - r["first_saturation"] for r, first, peak, _ in rows]
        last = "-"
        if (row, "inner %") in bounds:
            limit = bounds[(row, "inner %")] / 100
            last = str(max((n + 1 for r in runs for n, x in enumerate(r["band"]) if x > limit), default=0))
        print(" | ".join([row, str(len(runs)), f"{min(sats)}-{max(sats)}", f"{largest[3]:.4f}", largest[0]["name"],
                          str(max(peak - first for _, first, peak, _ in rows)), f"{min(lags)} to {max(lags)}",
                          last]))
    print("runs at the sweep's delays by first saturated update, and the bound of the rise with a margin of "
          f"{MARGIN:g}")
    print("first sat | runs | largest rise | at | rise updates | bound")
    groups = (("1 to 10", lambda s: s is not None and s <= 10), ("after 10", lambda s: s is not None and s > 10),
              ("none", lambda s: s is None))
    rise_bounds = {}
    for label, test in groups:
        rows = [(r, *rise(r["band"])) for r in derived if test(r["first_saturation"])]
        largest = max(rows, key=lambda x: x[3])
        rise_bounds[label] = round_up(largest[3] * MARGIN, 0.001)
        print(" | ".join([label, str(len(rows)), f"{largest[3]:.4f}", largest[0]["name"],
                          str(max(peak - first for _, first, peak, _ in rows)), f"{rise_bounds[label]:.3f}"]))
    print("check of the rise bounds on the check runs, by their own first saturated update")
    print("first sat | runs | largest rise | at | bound | within")
    for label, test in groups:
        rows = [(r, rise(r["band"])[2]) for r in held if test(r["first_saturation"])]
        if not rows:
            print(f"error: no check run saturates {label}")
            failed += 1
            continue
        largest = max(rows, key=lambda x: x[1])
        ok = all(x <= rise_bounds[label] + 1e-9 for _, x in rows)
        failed += not ok
        print(" | ".join([label, str(len(rows)), f"{largest[1]:.4f}", largest[0]["name"],
                          f"{rise_bounds[label]:.3f}", "yes" if ok else "NO"]))
    print()

    print("examples: name | >5% +edge, -edge | >1% +edge, -edge | inner | first sat | first both | "
          "lowest before the largest rise | peak | error of bins -224 to 223 in updates 1 to 40")
    by_name = {r["name"]: r for r in records}
    for name in EXAMPLES:
        r = by_name[name]
        first, peak, _ = rise(r["band"])
        print(" | ".join([name, "%d, %d" % tuple(r["extents"][0]), "%d, %d" % tuple(r["extents"][1]),
                          f"{100 * r['inner']:.3f}%", str(r["first_saturation"]), str(r["first_both"]),
                          f"{first}: {r['band'][first - 1]:.4f}", f"{peak}: {r['band'][peak - 1]:.4f}",
                          " ".join(f"{x:.3f}" for x in r["band"][:40])]))
    if failed:
        print(f"error: {failed} bounds exceeded on the check runs, or not checked")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--case", action="append", help="run only the named cases")
    parser.add_argument("--sweep", metavar="JSON", help="run the sweep and write its runs to JSON")
    parser.add_argument("--summary", metavar="JSON", help="print the sweep's figures from JSON")
    args = parser.parse_args()
    if args.sweep:
        run_sweep(args.sweep, args.jobs)
        return 0
    if args.summary:
        return sweep_summary(args.summary)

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
