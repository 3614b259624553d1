#!/usr/bin/env python3
"""Slack through each net of the metal-only change before and after it, as an RST table."""

import argparse
import sys
from pathlib import Path


def read(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = [field.strip() for field in line.split("|")]
        kind, name = fields[0].split(" ", 1)
        if fields[1] == "absent":
            rows[name] = None
            continue
        if len(fields) != 3:
            raise SystemExit(f"{path}: unparsed line: {line}")
        slacks = []
        for field in fields[1:]:
            slacks.append(None if field == "none" else float(field.split()[0]))
        rows[name] = (kind, slacks, fields[1:])
    return rows


def text(value):
    return "" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", type=Path, required=True, help="folder of the path reports")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    tables = {}
    for side in ("base", "eco1"):
        for corner in ("slow", "fast"):
            path = args.paths / f"{side}_{corner}.txt"
            if not path.is_file():
                raise SystemExit(f"missing path report {path}")
            tables[side, corner] = read(path)

    names = list(tables["eco1", "slow"])
    header = ["Net or endpoint", "Setup slow before", "after", "loss", "Hold fast before", "after"]
    rows = []
    worst_loss = None
    for name in names:
        after_slow = tables["eco1", "slow"][name]
        after_fast = tables["eco1", "fast"][name]
        before_slow = tables["base", "slow"].get(name)
        before_fast = tables["base", "fast"].get(name)
        if after_slow is None:
            continue
        setup_after = after_slow[1][0]
        hold_after = after_fast[1][1] if after_fast else None
        setup_before = before_slow[1][0] if before_slow else None
        hold_before = before_fast[1][1] if before_fast else None
        loss = None
        if setup_before is not None and setup_after is not None:
            loss = setup_before - setup_after
            worst_loss = loss if worst_loss is None else max(worst_loss, loss)
        rows.append([name.replace("\\", ""), text(setup_before), text(setup_after), text(loss),
                     text(hold_before), text(hold_after)])

    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    lines.append("")
    lines.append(f"Largest setup loss through a touched net: {text(worst_loss)} ns.")
    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
