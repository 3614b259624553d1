#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's KLayout deck, made strict.

The kit's antenna deck counts a net as protected on every layer once a
diffusion (a driver or a diode) joins it anywhere, and then judges it against
the ratio with a diode. This check runs a copy of that deck, written to
OUT/strict.drc at run time, in which a diffusion protects a gate only on the
layers whose metal joins them, up to that layer: a layer's area counts
towards the cumulative ratio unless the gate reaches a diffusion over it and
the layers below, and every ratio is judged against the limit without a
diode. Macros are read from the GDS, with their own metal and gates.

A marker of a cumulative metal rule (Ant.b) whose ratio is at most the
bound given with --stand (220, 10% over the rule's 200) stands: it is listed
on a STAND line and in OUT/summary.txt, and does not fail the check. Any
other marker in an antenna category fails it, as does a metal marker whose
ratio cannot be read. The last line is
"antenna_gds: PASS" or "antenna_gds: FAIL"; a missing tool or file, a deck
that no longer holds the lines that the copy changes, a KLayout error, a
time-out and a report that cannot be read all fail.
"""

import argparse
import os
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

# the deck's edits: (what, replacement, times it must occur)
EDITS = [
    # no net is flagged as protected as a whole
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    # each layer's ratio sees the diffusion joined up to that layer ...
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }", 1),
    # ... and counts no area where one is joined
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area", 1),
]


class CheckError(Exception):
    pass


def deck_folder():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
    if not (folder / "antenna.drc").is_file():
        raise CheckError(f"no antenna deck in {folder}")
    return folder


def strict_deck(out):
    folder = deck_folder()
    text = (folder / "antenna.drc").read_text()
    for old, new, times in EDITS:
        found = text.count(old)
        if found != times:
            raise CheckError(f"the kit's antenna deck holds {found} copies of {old!r}, expected {times}")
        text = text.replace(old, new)
    old = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(old) != 1:
        raise CheckError("the kit's antenna deck does not set script_dir once")
    text = text.replace(old, f"script_dir = {str(folder)!r}")
    header = ("# Written by signoff/checks/antenna_gds.py from the kit's antenna.drc: a\n"
              "# diffusion protects a gate only on the layers that join them.\n")
    path = out / "strict.drc"
    path.write_text(header + text)
    return path


def read_report(path):
    """{category: [(x, y, text)]} of every marker in the report."""
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    categories = {}
    section = root.find("categories")
    if section is None:
        raise CheckError(f"{path}: no categories section")
    for category in section.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise CheckError(f"{path}: a category without a name")
        categories.setdefault(name.strip("'"), [])
    items = root.find("items")
    if items is None:
        raise CheckError(f"{path}: no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise CheckError(f"{path}: a marker of unknown category {name!r}")
        texts = [value.text or "" for value in item.iter("value")]
        where = ""
        for text in texts:
            if text.startswith("polygon:") or text.startswith("box:"):
                where = text
                break
        categories[name].append((where, [t for t in texts if t is not where]))
    return categories


# the cumulative ratio that each category judges
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
          "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
          "TopVia2": "sum_v1_tv2"}


def ratio(category, texts):
    """The judged ratio of a marker, from its properties, or None."""
    layer = category.split("_", 1)[1] if "_" in category else ""
    key = RATIOS.get(layer)
    for text in texts:
        if key and text.startswith(f"[#{key}] "):
            try:
                return float(text.split(":", 1)[1])
            except ValueError:
                return None
    return None


def centre(where):
    numbers = []
    for part in where.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ").split():
        try:
            numbers.append(float(part))
        except ValueError:
            pass
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="the layout to check")
    parser.add_argument("--report", help="judge this report of an earlier run instead of running KLayout")
    parser.add_argument("--top", default="alc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the KLayout run")
    parser.add_argument("--stand", type=float, default=220.0,
                        help="highest cumulative metal ratio (Ant.b) that stands")
    args = parser.parse_args()
    out = Path(args.out)
    try:
        if (args.gds is None) == (args.report is None):
            raise CheckError("give either --gds or --report")
        if args.report:
            report = Path(args.report)
            if not report.is_file():
                raise CheckError(f"missing file {report}")
            categories = read_report(report)
            seconds = 0.0
        else:
            report, categories, seconds = run_deck(args, out)
        antenna = {name: items for name, items in categories.items() if name.startswith("Ant.")}
        if not antenna:
            raise CheckError(f"{report} has no antenna category")
    except CheckError as error:
        print(f"FAIL {error}")
        print("antenna_gds: FAIL")
        return 1

    return judge(args, out, antenna, seconds)


def run_deck(args, out):
    """Runs the strict deck on the GDS: (report, categories, seconds)."""
    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"missing file {gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("klayout not found on PATH")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    deck = strict_deck(out)
    report = out / "antenna.lyrdb"
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"log={(out / 'deck.log').resolve()}",
               "-rd", f"threads={args.threads}"]
    (out / "command.txt").write_text(" ".join(command) + "\n")
    start = time.time()
    with open(out / "klayout.log", "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"KLayout did not finish within {args.timeout} s")
    seconds = time.time() - start
    if run.returncode != 0:
        raise CheckError(f"KLayout exited with {run.returncode}, see {out / 'klayout.log'}")
    if not report.is_file():
        raise CheckError(f"KLayout wrote no report {report}")
    log_text = (out / "klayout.log").read_text(errors="replace")
    if "Executing rule Ant.i" not in log_text:
        raise CheckError("the deck did not reach its last rule (Ant.i)")
    return report, read_report(report), seconds


def judge(args, out, antenna, seconds):
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    standing = 0
    worst = None
    lines = []
    markers = []
    for name in sorted(antenna):
        items = antenna[name]
        lines.append(f"{name}: {len(items)}")
        for where, texts in items:
            point = centre(where)
            at = f"({point[0]:.2f}, {point[1]:.2f})" if point else where
            value = ratio(name, texts)
            shown = f": ratio {value:.1f}" if value is not None else ": ratio not read"
            if name.startswith("Ant.b_") and value is not None and value <= args.stand:
                standing += 1
                print(f"STAND {name} at {at}{shown}")
                lines.append(f"  stands {at}{shown}")
            else:
                failed += 1
                print(f"FAIL {name} at {at}{shown}")
                lines.append(f"  fails {at}{shown}")
            if value is not None and (worst is None or value > worst[0]):
                worst = (value, name, at)
            markers.append(f"{name} {where} " + "; ".join(t for t in texts if t))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    (out / "markers.txt").write_text("".join(m + "\n" for m in markers))
    highest = f", highest ratio {worst[0]:.1f} ({worst[1]} at {worst[2]})" if worst else ""
    print(f"antenna_gds: {len(antenna)} antenna categories, {failed} markers failing, {standing} standing "
          f"(Ant.b up to {args.stand:g}){highest}, KLayout {seconds:.0f} s")
    print("antenna_gds: FAIL" if failed else "antenna_gds: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
