#!/usr/bin/env python3
"""Draw the alc floorplan in its frozen outline and report the netlist's starting utilization."""

import argparse
import csv
import json
import math
import re
from pathlib import Path

# the outline was derived at the RTL freeze at 56% starting utilization, with
# one tie cell for each constant pin (55.98% for the netlist of that time).
# Ties shared by up to 8 pins after global placement take about 2 points off,
# so a netlist is now held to its own figure with shared ties. A change the
# size of 1,000 more flip-flops moves either figure by about 2.2 points.
FREEZE_UTILIZATION = 0.56
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
TIE_SHARE = 8
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 10.08
# frozen outline, die and core in um
DIE = (1229.28, 1843.92)
CORE = (10.08, 11.34, 1219.2, 1833.3)
HALO = 10.0
GRID = 0.005
BIN_CHANNEL = 100.0
STRAP_PITCH = 70.0
STRAP_WIDTH = 6.0

# upright footprints (width, height) in um, macros turned by 90 degrees
MACROS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (136.97, 702.83),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (118.78, 596.48),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (118.78, 416.64),
}
# supply bands of each macro as depth from its pin edge: VDD! up to the first
# figure, VDDARRAY! from the second to the back edge
BANDS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (47.045, 53.41),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (38.825, 45.465),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (38.825, 45.465),
}
BANKS = {
    "u_obs_bank0": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_obs_bank1": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_ref_bank0": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_ref_bank1": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_acc_bank0": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_acc_bank1": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "u_corr_bank0": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_corr_bank1": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}


def snap(value, step):
    return round(round(value / step) * step, 3)


TIE_AREA = 7.258


def tie_loads(netlist):
    """Pins on each constant net of the synthesized netlist."""
    text = Path(netlist).read_text()
    nets = re.findall(r"sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(([^)]+?)\s*\)", text)
    # every mention but the declaration and the driver, bus concatenations included
    return [len(re.findall(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", text)) - 2 for net in nets]


def logic_area(stat_file, netlist, share=1):
    """Cell area without macros and the buffers that the floorplan stage removes, with a tie cell
    for every `share` constant pins."""
    total = None
    removed = 0.0
    for line in Path(stat_file).read_text().splitlines():
        cell = re.match(r"\s*(\d+)\s+([\d.Ee+]+)\s+(\S+)\s*$", line)
        if cell and (cell.group(3) in MACROS or re.fullmatch(r"sg13g2_(buf_\d+|tiehi|tielo)", cell.group(3))):
            removed += float(cell.group(2))
        chip = re.match(r"\s*Chip area for module '\\?alc': ([\d.]+)", line)
        if chip:
            total = float(chip.group(1))
    if total is None:
        raise SystemExit(f"{stat_file}: no chip area for alc")
    return total - removed + TIE_AREA * sum(math.ceil(loads / share) for loads in tie_loads(netlist))


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def reaches_both_bands(master, orient, x, offset):
    """True when the TopMetal1 power straps over a macro at x cross its VDD! and its VDDARRAY! bars."""
    depth = MACROS[master][0]
    pin_band, far_band = BANDS[master]
    half = STRAP_WIDTH / 2
    near = far = False
    first = offset + math.ceil((x + half - offset) / STRAP_PITCH) * STRAP_PITCH
    centre = first
    while centre <= x + depth - half:
        d = x + depth - centre if orient == "R90" else centre - x
        near = near or half <= d <= pin_band - half
        far = far or far_band + half <= d <= depth - half
        centre += STRAP_PITCH
    return near and far


def power_alignment(width, lane_width):
    """Strap offset and the x of the four macro columns, moved as little as possible onto the strap pitch."""
    bank_width = MACROS["RM_IHPSG13_2P_256x32_c2_bm_bist"][0]
    bin_width = MACROS["RM_IHPSG13_1P_256x48_c2_bm_bist"][0]
    bank = "RM_IHPSG13_2P_256x32_c2_bm_bist"
    acc = "RM_IHPSG13_1P_256x48_c2_bm_bist"
    outer_bin = snap(width - bin_width, GRID)
    inner_bank = lane_width - HALO - bank_width
    inner_bin = lane_width + HALO
    best = None
    steps = int(STRAP_PITCH / SITE_WIDTH) + 1
    for k in range(steps):
        offset = round(k * SITE_WIDTH, 3)
        if not (reaches_both_bands(bank, "R90", 0.0, offset) and reaches_both_bands(acc, "MXR90", outer_bin, offset)):
            continue
        bank_moves = [m for m in range(steps) if reaches_both_bands(bank, "MXR90", inner_bank - m * SITE_WIDTH, offset)]
        bin_moves = [m for m in range(-steps, steps) if reaches_both_bands(acc, "R90", inner_bin + m * SITE_WIDTH, offset)
                     and inner_bin + m * SITE_WIDTH >= lane_width + HALO - bank_moves[0] * SITE_WIDTH]
        if not bank_moves or not bin_moves:
            continue
        bin_move = min(bin_moves, key=abs)
        cost = bank_moves[0] + abs(bin_move)
        if best is None or cost < best[0]:
            best = (cost, offset, inner_bank - bank_moves[0] * SITE_WIDTH, inner_bin + bin_move * SITE_WIDTH, outer_bin)
    if best is None:
        raise SystemExit("no strap offset reaches the supply bands of every macro")
    return best[1:]


def place(name, x, y, orient, core):
    return {
        "instance": f"{name}.u_macro",
        "master": BANKS[name],
        "x": snap(core[0] + x, GRID),
        "y": snap(core[1] + y, GRID),
        "orient": orient,
        "halo": HALO,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="synthesis statistics of Yosys")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True, help="folder for the floorplan files")
    args = parser.parse_args()

    macro_area = sum(w * h for w, h in (MACROS[m] for m in BANKS.values()))
    logic = logic_area(args.stat, args.netlist, TIE_SHARE)
    die_width, die_height = DIE
    core = CORE
    width = round(core[2] - core[0], 3)
    height = round(core[3] - core[1], 3)
    utilization = (logic + macro_area) / (width * height)
    per_pin = (logic_area(args.stat, args.netlist) + macro_area) / (width * height)
    print(f"die {die_width} x {die_height} um, core {width} x {height} um, "
          f"starting utilization {100 * utilization:.2f}% with ties shared, "
          f"{100 * per_pin:.2f}% with a tie for each pin as at the freeze ({100 * FREEZE_UTILIZATION:.0f}%)")

    # the outline is frozen, so a netlist that no longer fits it stops here
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        raise SystemExit(f"starting utilization {100 * utilization:.2f}% lies outside "
                         f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}% in the frozen outline")

    bank_width, bank_height = MACROS["RM_IHPSG13_2P_256x32_c2_bm_bist"]
    bin_width, acc_height = MACROS["RM_IHPSG13_1P_256x48_c2_bm_bist"]
    corr_height = MACROS["RM_IHPSG13_1P_256x32_c2_bm_bist"][1]

    # bin-update column against the east edge, lane column west of it
    column_width = 2 * bin_width + BIN_CHANNEL + HALO
    lane_width = snap(width - column_width, SITE_WIDTH)
    ref_y = snap_up(bank_height + 2 * HALO, ROW_HEIGHT)
    corr_y = snap_up(acc_height + 2 * HALO, ROW_HEIGHT)
    north_y = ref_y + bank_height + HALO
    column_top = corr_y + corr_height + HALO
    if height - north_y < 100.0:
        raise SystemExit(f"core {width:.1f} x {height:.1f} um leaves no north band, redraw the floorplan")

    strap_offset, inner_bank, acc0_x, acc1_x = power_alignment(width, lane_width)
    macros = [
        place("u_obs_bank0", 0.0, 0.0, "R90", core),
        place("u_obs_bank1", inner_bank, 0.0, "MXR90", core),
        place("u_ref_bank0", 0.0, ref_y, "R90", core),
        place("u_ref_bank1", inner_bank, ref_y, "MXR90", core),
        place("u_acc_bank0", acc0_x, 0.0, "R90", core),
        place("u_acc_bank1", acc1_x, 0.0, "MXR90", core),
        place("u_corr_bank0", acc0_x, corr_y, "R90", core),
        place("u_corr_bank1", acc1_x, corr_y, "MXR90", core),
    ]

    # regions, the channels between pin edges and the bands above
    lane_x = (bank_width + HALO, inner_bank - HALO)
    lane_width = round(inner_bank + bank_width + HALO, 3)
    bin_x = (acc0_x + bin_width + HALO, acc1_x - HALO)
    regions = [
        ("observation", lane_x[0], 0.0, lane_x[1], ref_y - HALO, "lane 0, observation capture"),
        ("reference", lane_x[0], ref_y - HALO, lane_x[1], north_y, "lane 1, reference capture, twiddle ROM"),
        ("bin_update", bin_x[0], 0.0, bin_x[1], column_top, "bin update, alignment"),
        ("north_east", lane_width, column_top, width, height, "tap output, sequencer"),
        ("north", 0.0, north_y, lane_width, height, "register port, synchronizers, clock and reset entry"),
    ]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
        f"export MACRO_PLACE_HALO = {HALO} {HALO}\n"
        f"export ALC_FLOORPLAN_DIR = {out.resolve()}\n"
        f"export ALC_STRAP_OFFSET = {strap_offset}\n"
        f"export ALC_STRAP_PITCH = {STRAP_PITCH}\n"
        f"export ALC_STRAP_WIDTH = {STRAP_WIDTH}\n"
    )
    with open(out / "macros.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(macros[0]))
        writer.writeheader()
        writer.writerows(macros)
    with open(out / "regions.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "x_low", "y_low", "x_high", "y_high", "area_um2", "content"])
        for name, x0, y0, x1, y1, content in regions:
            box = (snap(core[0] + x0, GRID), snap(core[1] + y0, GRID), snap(core[0] + x1, GRID), snap(core[1] + y1, GRID))
            writer.writerow([name, *box, round((box[2] - box[0]) * (box[3] - box[1])), content])
    summary = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "logic_area_um2": round(logic, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "utilization_tie_per_pin": round(per_pin, 4),
        "target_utilization": UTILIZATION,
        "freeze_utilization": FREEZE_UTILIZATION,
        "aspect": round(die_height / die_width, 4),
        "halo_um": HALO,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    for name, x0, y0, x1, y1, _ in regions:
        print(f"  {name:12s} {x1 - x0:7.1f} x {y1 - y0:7.1f} um")


if __name__ == "__main__":
    main()
