#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import statistics
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
CLOCKS = ["clk_dsp", "clk_cfg"]


class Failure(Exception):
    pass


def text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


def number(value, where):
    try:
        return float(value)
    except ValueError:
        raise Failure(f"{where}: '{value}' is not a number") from None


def clock_figures(report_path, timing):
    report = json.loads(text(report_path))
    figures = {key: entry["value"] for key, entry in report["checks"]["clocks"]["figures"].items()}
    lines = []
    for corner in CORNERS:
        table = timing / "func" / corner / "sta.tsv"
        sinks = {clock: [] for clock in CLOCKS}
        for number_, line in enumerate(text(table).splitlines(), start=1):
            fields = line.split("\t")
            if fields[0] == "sink":
                if len(fields) != 4 or fields[1] not in sinks:
                    raise Failure(f"{table}:{number_}: cannot read '{line}'")
                sinks[fields[1]].append(number(fields[3], f"{table}:{number_}"))
        for clock in CLOCKS:
            arrivals = sinks[clock]
            if not arrivals:
                raise Failure(f"{table}: no {clock} sinks")
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise Failure(f"{report_path}: no figure {key}")
            mean = statistics.mean(arrivals)
            if abs(mean - figures[key]) > 1e-6:
                raise Failure(f"{table}: mean {clock} arrival {mean:.6f} ns, {report_path} {figures[key]:.6f} ns")
            lines.append(f"{corner:16s} {clock:8s} registers {len(arrivals):5d}  mean {mean:.3f} ns  "
                         f"spread {max(arrivals) - min(arrivals):.3f} ns")
    for item in report["checks"]["clocks"]["items"]:
        if item["name"].startswith("port_skew/func/"):
            lines.append(f"{item['name']}: {item['text']}")
    return lines


def references(timing):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            table = timing / mode / corner / "sta.tsv"
            found = [line.split("\t") for line in text(table).splitlines() if line.startswith("reference\t")]
            if len(found) != len(CLOCKS) or any(len(fields) != 4 for fields in found):
                raise Failure(f"{table}: {len(found)} reference lines, not one per clock")
            for fields in found:
                spare = "a spare flip-flop" if fields[2].startswith("spare_") else "not a spare"
                lines.append(f"{mode:5s} {corner:16s} {fields[1]:8s} {fields[2]} ({spare})")
    return lines


def ir_drop(report_path):
    report = json.loads(text(report_path))
    items = report["checks"]["ir"]["items"]
    if len(items) != 2:
        raise Failure(f"{report_path}: {len(items)} ir items, not one per rail")
    power = number(report["figures"]["power_mw"], f"{report_path}: power_mw")
    return [f"{item['name']}: {item['text']}" for item in items] + [f"power_mw {power:.3f}"]


def chains(path):
    counts = {}
    chain = None
    for number_, line in enumerate(text(path).splitlines(), start=1):
        match = re.match(r"^# chain (\d+), (scan_in\[\d+\]) first$", line)
        if match:
            chain = int(match.group(1))
            counts[chain] = [match.group(2), 0]
        elif line.startswith("#") or not line.strip() or chain is None:
            raise Failure(f"{path}:{number_}: cannot read '{line}'")
        else:
            counts[chain][1] += 1
    if sorted(counts) != list(range(8)):
        raise Failure(f"{path}: chains {sorted(counts)}, not 0 to 7")
    lines = [f"chain {chain}: {counts[chain][1]} flip-flops from {counts[chain][0]}" for chain in range(8)]
    lines.append(f"total {sum(count for _, count in counts.values())}")
    return lines


def diodes(classes_path, netlist, with_diodes, without_diodes):
    with open(classes_path, newline="") as table:
        rows = {row[0]: row for row in csv.reader(table)}
    if "antenna diodes" not in rows:
        raise Failure(f"{classes_path}: no antenna diodes row")
    in_netlist = len(re.findall(r"^\s*sg13g2_antennanp\s", text(netlist), re.M))
    lines = [f"antenna diodes: {rows['antenna diodes'][1]} placed, {in_netlist} in {pathlib.Path(netlist).name}"]
    for label, path in (("with the diodes (alc.v)", with_diodes), ("without them (6_final.v)", without_diodes)):
        found = re.search(r"^func fast_1p32V_m40C hold all (\S+)$", text(path), re.M)
        if not found:
            raise Failure(f"{path}: no hold slack at fast")
        lines.append(f"worst hold at fast, written SDC and SPEF, {label}: {number(found.group(1), path):+.4f} ns")
    return lines


def lines_of(path, keep=lambda line: True):
    found = [line for line in text(path).splitlines() if keep(line)]
    if not found:
        raise Failure(f"{path}: nothing to report")
    return found


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes for a signed block.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off folder of the block")
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--classes", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="hand-off alc.v")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="views.txt of make handoff")
    parser.add_argument("--comparison", type=pathlib.Path, required=True, help="comparison.txt of make handoff")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="reports of make handoff-figures")
    args = parser.parse_args()

    report = args.signoff / "report.json"
    timing = args.signoff / "timing"
    work = args.work
    try:
        sections = [
            ("Interface slack, func, sign-off's extraction (port_timing.tcl)",
             lines_of(work / "port_timing_slow.txt") + lines_of(work / "port_timing_fast.txt")),
            ("Clock arrival at the registers, func, no derate (sign-off's timing tables)",
             clock_figures(report, timing)),
            ("SRAM clock pins against the register mean, late paths with the 5% derate (clock_report.tcl)",
             lines_of(work / "clock_slow.txt", lambda line: "registers" in line or "u_macro" in line)
             + lines_of(work / "clock_fast.txt", lambda line: "registers" in line or "u_macro" in line)),
            ("Views (check_views.py)", lines_of(args.views)),
            ("Written constraints against the project's (compare_slack.py)", lines_of(args.comparison)),
            ("Port budget reference registers (sign-off's timing tables)", references(timing)),
            ("Static IR drop (sign-off's ir check)", ir_drop(report)),
            ("Scan chains (scan_shift.py)", chains(args.chains)),
            ("Antenna diodes", diodes(args.classes, args.netlist, work / "diodes_alc.txt",
                                      work / "diodes_6_final.txt")),
        ]
    except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff_figures: {error}", file=sys.stderr)
        return 1
    print(f"# written by flow/handoff_figures.py for {args.label}")
    for title, lines in sections:
        print(f"\n## {title}")
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
