#!/usr/bin/env python3
"""Hold the placed alc to its floorplan and scan targets."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.002
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATION = {"bank0": "R90", "bank1": "MXR90"}
PIN_EDGES = [
    ("obs_", "west"),
    ("ref_", "west"),
    ("tap_", "east"),
    ("cfg_", "north"),
    ("scan_", "north"),
    ("clk_", "north"),
    ("rst_", "north"),
]


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def read_summary(path):
    summary = {}
    for line in open(path):
        fields = line.split()
        if fields:
            summary[fields[0]] = fields[1:]
    return summary


def settings(config, names):
    """The flow's own settings as the config and the floorplan fragment give them."""
    found = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match and match.group(1) in names:
            found[match.group(1)] = match.group(2).strip()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="flow folder (WORK_HOME)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl")
    parser.add_argument("--checks", default="place_check", help="report folder of flow/check_place.tcl")
    args = parser.parse_args()

    flow = Path(args.flow)
    base = "ihp-sg13g2/alc/base"
    checks = flow / "reports" / base / args.checks
    failures = []
    results = []

    def judge(name, passed, figure):
        results.append((name, "pass" if passed else "FAIL", figure))
        if not passed:
            failures.append(name)

    # utilization as the floorplan stage reports it
    metrics = json.loads((flow / "logs" / base / "2_1_floorplan.json").read_text())
    utilization = float(metrics["floorplan__design__instance__utilization"]) * 100
    judge("utilization at floorplan, a tie for each pin", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% (target {UTILIZATION}% +- {UTILIZATION_TOLERANCE})")

    # outline
    summary = read_summary(checks / "summary.txt")
    x0, y0, x1, y1 = map(float, summary["die_um"])
    width, height = x1 - x0, y1 - y0
    judge("outline", height > width and abs(height / width - ASPECT) <= ASPECT_TOLERANCE,
          f"{width:.2f} x {height:.2f} um, {height / width:.4f}:1")

    # pin edges, the stream halves and the centre of the north edge
    pins = read_csv(checks / "pins.csv")
    misplaced = []
    for pin in pins:
        name, y, x = pin["port"], float(pin["y"]), float(pin["x"])
        edge = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if edge is None or pin["edge"] != edge:
            misplaced.append(name)
        elif name.startswith("obs_") and y >= height / 2:
            misplaced.append(name)
        elif name.startswith("ref_") and y <= height / 2:
            misplaced.append(name)
        elif name.startswith(("clk_", "rst_")) and abs(x - width / 2) > 0.1 * width:
            misplaced.append(name)
    judge("pin edges", not misplaced and len(pins) > 0,
          f"{len(pins)} pins, {len(misplaced)} misplaced {' '.join(misplaced[:8])}")

    # macros upright with their pin edges to the channel, each with its halo
    floorplan = json.loads((flow / "floorplan" / "floorplan.json").read_text())
    macros = read_csv(checks / "macros.csv")
    wrong = []
    for macro in macros:
        bank = macro["instance"].split(".")[0].rsplit("_", 1)[-1]
        halo = min(float(macro[key]) for key in ("halo_left", "halo_bottom", "halo_right", "halo_top"))
        if macro["orient"] != ORIENTATION.get(bank) or halo < floorplan["halo_um"]:
            wrong.append(f"{macro['instance']}:{macro['orient']}:{halo}")
    judge("macro orientation and halo", len(macros) == 8 and not wrong, f"{len(macros)} macros {' '.join(wrong)}")

    # routing layers
    config = settings(args.config, {"MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"})
    signal_range = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", Path(args.fastroute).read_text())
    pin_layers = sorted({pin["layer"] for pin in pins})
    layers_ok = (
        config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER
        and signal_range is not None
        and signal_range.group(2) == TOP_SIGNAL_LAYER
        and all(config.get(key) in SIGNAL_LAYERS for key in ("IO_PLACER_H", "IO_PLACER_V"))
        and all(layer in SIGNAL_LAYERS for layer in pin_layers)
    )
    judge("signal layers", layers_ok,
          f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, global route "
          f"{signal_range.group(0) if signal_range else 'unset'}, pins on {' '.join(pin_layers)}")

    # full scan
    flops, scan_flops = int(summary["flops"][0]), int(summary["scan_flops"][0])
    judge("scan flops", flops > 0 and scan_flops == flops, f"{scan_flops} of {flops} flops")

    for name, verdict, figure in results:
        print(f"{verdict:4s}  {name:28s} {figure}")
    regions = read_csv(checks / "regions.csv")
    for region in regions:
        print(f"      region {region['region']:12s} {float(region['density']) * 100:5.1f}% of {region['area_um2']} um2")
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
