#!/usr/bin/env python3
"""Release 1.2 targets on a sign-off report and the cell table of the signed block."""
import argparse
import csv
import json
import sys

HOLD_NS = 0.020
SKEW_NS = 0.25
CELLS = 46500


def check(report_path, classes_path):
    failures = []
    lines = []
    with open(report_path) as stream:
        figures = json.load(stream).get("figures", {})

    holds = {name: value for name, value in figures.items() if name.startswith("hold_slack_") and name != "hold_slack_ns"}
    if not holds:
        failures.append(f"{report_path}: no hold slack by mode and corner")
    for name, value in sorted(holds.items()):
        lines.append(f"{name} {value:+.3f}")
        if value < HOLD_NS:
            failures.append(f"{name} is {value:+.3f} ns, below {HOLD_NS:+.3f} ns")

    skew = figures.get("clock_skew_ns")
    if skew is None:
        failures.append(f"{report_path}: no clock_skew_ns")
    else:
        lines.append(f"clock_skew_ns {skew:.3f}")
        if skew > SKEW_NS:
            failures.append(f"clock skew is {skew:.3f} ns, above {SKEW_NS:.3f} ns")

    counts = {}
    with open(classes_path) as stream:
        for row in csv.DictReader(stream):
            counts[row["class"]] = int(row["cells"])
    if "placed standard cells" not in counts:
        failures.append(f"{classes_path}: no total of placed standard cells")
    else:
        spares = counts.get("spare cells", 0) + counts.get("tie cells, spare inputs", 0)
        other = counts["placed standard cells"] - spares
        lines.append(f"placed cells {counts['placed standard cells']}, of which {spares} spares and their ties, {other} other")
        if other > CELLS:
            failures.append(f"{other} placed cells other than spares, more than {CELLS}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--classes", required=True, help="cell_classes.csv of the signed block")
    args = parser.parse_args()
    try:
        failures, lines = check(args.report, args.classes)
    except (OSError, ValueError, KeyError) as error:
        failures, lines = [f"cannot read the inputs: {error}"], []
    for line in lines:
        print(f"targets: {line}")
    for failure in failures:
        print(f"FAIL targets: {failure}")
    print("targets: FAIL" if failures else "targets: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
