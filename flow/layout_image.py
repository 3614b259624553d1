# usage: $PYTHON_EXE flow/layout_image.py GDS PNG [DEF], or under klayout -zz
# with -rd gds=GDS -rd png=PNG [-rd def_file=DEF]; instance names come from
# the DEF, since the GDS has none
import re
import struct
import sys
import zlib

import numpy

try:
    import pya
except ImportError:
    import klayout.db as pya

# database units (nm) a pixel, 880 pixels over the die
PIXEL = 2100
MARGIN = 11
LEGEND_WIDTH = 250
BOUNDARY = (189, 4)
PIN_LAYERS = ((50, 2, 50, 25), (67, 2, 67, 25))

UNITS = (
    ("lane 0", "#2166ac", ("u_lane0", "u_lane0_gate")),
    ("lane 1", "#4dac26", ("u_lane1", "u_lane1_gate")),
    ("bin update", "#d7301f", ("u_bin_update", "u_bin_gate")),
    ("alignment search", "#fd8d3c", ("u_peak",)),
    ("capture", "#762a83", ("u_capture",)),
    ("tap output", "#e7298a", ("u_tap_out",)),
    ("register port", "#8c510a", ("u_cfg_port", "u_regs", "u_reset_cfg")),
    ("sequencer, twiddle ROM", "#01665e", ("u_sequencer", "u_twiddle_rom", "u_reset_dsp")),
    ("SRAM tie cells", "#525252", ("u_obs_bank0", "u_obs_bank1", "u_ref_bank0", "u_ref_bank1",
                                   "u_acc_bank0", "u_acc_bank1", "u_corr_bank0", "u_corr_bank1")),
    ("spare cells", "#00a0c0", ()),
    ("clock tree", "#c7a600", ()),
    ("other cells", "#b0b0b0", ()),
)
CLOCK_TREE = re.compile(r"^(clkbuf_|delaybuf_|clkload)")
SPARES = re.compile(r"^(spare_|tie_spare_)")
SRAM_FILL = "#c6d3e3"
USED = "#000000"
SRAM_EDGE = "#4a5d7a"
BANKS = {"obs": "observation", "ref": "reference", "acc": "accumulator", "corr": "correction"}


def colour(text):
    return numpy.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def read_def(path):
    components = {}
    port_nets = {}
    nets = []
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("END "):
                section = None
                continue
            word = line.split(" ", 1)[0]
            if word in ("COMPONENTS", "PINS", "NETS"):
                section = word
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name, master, x, y = found.groups()
                    if not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
                        components[(master, int(x), int(y))] = name.replace("\\", "")
            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if found:
                    port_nets[found.group(1).replace("\\", "")] = found.group(2)
            elif section == "NETS":
                if line.startswith("    - "):
                    net = {"name": line.split()[1], "use": "SIGNAL", "cells": [], "open": True}
                    nets.append(net)
                if net is None or not net["open"]:
                    continue
                text, plus, rest = line.partition(" + ")
                net["cells"] += [cell.replace("\\", "") for cell, pin in re.findall(r"\( (\S+) (\S+) \)", text)
                                 if cell != "PIN"]
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if plus or ";" in line:
                    net["open"] = False
    return components, port_nets, nets


def unit_of_name(name, prefixes):
    if CLOCK_TREE.match(name):
        return "clock tree"
    if SPARES.match(name):
        return "spare cells"
    if not name.startswith("u_"):
        return None
    top = name.split(".", 1)[0]
    if top not in prefixes:
        raise SystemExit(f"layout_image: instance {name} is in no unit of the legend")
    return prefixes[top]


def assign_units(names, nets):
    prefixes = {prefix: title for title, _, group in UNITS for prefix in group}
    units = {}
    for name in names:
        unit = unit_of_name(name, prefixes)
        if unit:
            units[name] = unit

    # cells named by the logic mapper or by repair take the unit that most of
    # their neighbours on small signal nets have, wave by wave from the named
    # registers and tie cells. An even vote goes to the unit listed first.
    neighbours = {}
    for net in nets:
        if net["use"] != "SIGNAL" or len(net["cells"]) > 16:
            continue
        for cell in net["cells"]:
            neighbours.setdefault(cell, []).extend(other for other in net["cells"] if other != cell)
    order = {title: index for index, (title, _, _) in enumerate(UNITS)}
    left = sorted(name for name in names if name not in units)
    while left:
        found = {}
        for name in left:
            votes = {}
            for other in neighbours.get(name, ()):
                if other in units and units[other] not in ("clock tree", "spare cells"):
                    votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        if not found:
            break
        units.update(found)
        left = [name for name in left if name not in found]
    for name in left:
        units[name] = "other cells"
    return units


def text_region(text, height, x, y, rotate=False):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.height())
    if rotate:
        region = region.transformed(pya.Trans(pya.Trans.R90))
        box = region.bbox()
        return region.moved(x - box.left, y - box.bottom)
    return region.moved(x, y)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main(gds_path, png_path, def_path, used_path=None):
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.bbox_per_layer(boundary).empty():
        raise SystemExit(f"layout_image: no die boundary in {gds_path}")
    die = top.bbox_per_layer(boundary)
    components, port_nets, nets = read_def(def_path)

    # placed cells and SRAMs of the GDS, named from the DEF
    cells = []
    srams = []
    unnamed = 0
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        if not (master.startswith("sg13g2_") or master.startswith("RM_IHPSG13")):
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        box = instance.bbox(boundary)
        name = components.get((master, box.left, box.bottom))
        if name is None:
            unnamed += 1
            continue
        (srams if master.startswith("RM_") else cells).append((name, box))
    if unnamed or not cells or len(srams) + len(cells) != len(components):
        raise SystemExit(f"layout_image: {len(cells) + len(srams)} cells of the GDS named, {unnamed} not, "
                         f"{len(components)} in the DEF")
    units = assign_units([name for name, _ in cells], nets)

    # pins with the unit of the cell behind them
    cells_of_net = {net["name"]: net["cells"] for net in nets}
    pins = []
    for layer, datatype, label_layer, label_datatype in PIN_LAYERS:
        shapes = top.shapes(layout.find_layer(layer, datatype))
        labels = top.shapes(layout.find_layer(label_layer, label_datatype))
        for label in labels.each():
            if not label.is_text():
                continue
            point = label.text_pos
            net = port_nets.get(label.text_string)
            unit = "unused"
            for cell in cells_of_net.get(net, ()):
                if cell in units:
                    unit = units[cell]
                    break
            for shape in shapes.each_overlapping(pya.Box(point, point)):
                pins.append((shape.bbox(), unit))

    # canvas
    width = 2 * MARGIN + -(-die.width() // PIXEL) + LEGEND_WIDTH
    height = 2 * MARGIN + -(-die.height() // PIXEL)
    origin = pya.Point(die.left - MARGIN * PIXEL, die.bottom - MARGIN * PIXEL)
    step = pya.Vector(PIXEL, PIXEL)

    def cover(region):
        area = region.merged().rasterize(origin, step, step, width, height)
        return numpy.array(area, dtype=float)[::-1] / PIXEL / PIXEL

    def paint(image, region, fill):
        weight = numpy.clip(cover(region), 0.0, 1.0)[:, :, None]
        return image * (1.0 - weight) + colour(fill) * weight

    def smooth(values):
        padded = numpy.pad(values, [(1, 1), (1, 1)] + [(0, 0)] * (values.ndim - 2), mode="edge")
        return sum(padded[row:row + values.shape[0], col:col + values.shape[1]]
                   for row in range(3) for col in range(3)) / 9.0

    # cells by unit, pale where the rows are sparse. A cell is about one
    # pixel wide, so the coverage is smoothed over 3 x 3 pixels to show
    # density rather than single cells.
    weights = {}
    for title, _, _ in UNITS:
        weights[title] = pya.Region()
    for name, box in cells:
        weights[units[name]].insert(box)
    total = numpy.zeros((height, width))
    mixed = numpy.zeros((height, width, 3))
    for title, fill, _ in UNITS:
        area = cover(weights[title])
        total += area
        mixed += area[:, :, None] * colour(fill)
    total = smooth(total)
    mixed = smooth(mixed)
    hue = mixed / numpy.maximum(total, 1e-9)[:, :, None]
    alpha = numpy.clip(total / 0.5, 0.0, 1.0)[:, :, None]
    image = colour("#ffffff") * (1.0 - alpha) + hue * alpha

    # die edge, SRAMs with their names, pins
    outline = pya.Region(die) - pya.Region(die.enlarged(-PIXEL, -PIXEL))
    image = paint(image, outline, "#404040")
    for name, box in sorted(srams, key=lambda sram: sram[0]):
        image = paint(image, pya.Region(box), SRAM_EDGE)
        image = paint(image, pya.Region(box.enlarged(-PIXEL, -PIXEL)), SRAM_FILL)
        bank = re.match(r"u_([a-z]+)_bank(\d)", name)
        title = f"{BANKS.get(bank.group(1), bank.group(1))} bank {bank.group(2)}" if bank else name
        tall = box.height() > box.width()
        text = text_region(title, 11 * PIXEL, box.left + 4 * PIXEL, box.bottom + 6 * PIXEL, rotate=tall)
        image = paint(image, text, SRAM_EDGE)
    tick = 7 * PIXEL
    for title, fill in [(title, fill) for title, fill, _ in UNITS] + [("unused", "#404040")]:
        region = pya.Region()
        for box, unit in pins:
            if unit != title:
                continue
            grown = box.enlarged(max(0, (PIXEL - box.width()) // 2), max(0, (PIXEL - box.height()) // 2))
            if box.left <= die.left:
                region.insert(pya.Box(die.left - tick, grown.bottom, die.left, grown.top))
            elif box.right >= die.right:
                region.insert(pya.Box(die.right, grown.bottom, die.right + tick, grown.top))
            elif box.bottom <= die.bottom:
                region.insert(pya.Box(grown.left, die.bottom - tick, grown.right, die.bottom))
            else:
                region.insert(pya.Box(grown.left, die.top, grown.right, die.top + tick))
        image = paint(image, region, fill)

    # spares that a metal-only change took, each marked by a square ring
    used = set()
    if used_path:
        used = set(open(used_path).read().split())
        boxes = {name: box for name, box in cells if name in used}
        if set(boxes) != used:
            raise SystemExit(f"layout_image: used spares not in the layout: {sorted(used - set(boxes))}")
        ring = pya.Region()
        for box in boxes.values():
            centre = box.center()
            outer = pya.Box(centre.x - 5 * PIXEL, centre.y - 5 * PIXEL, centre.x + 5 * PIXEL, centre.y + 5 * PIXEL)
            ring += pya.Region(outer) - pya.Region(outer.enlarged(-2 * PIXEL, -2 * PIXEL))
        image = paint(image, ring, USED)

    # legend
    x = die.right + (MARGIN + 12) * PIXEL
    y = die.top - 16 * PIXEL
    image = paint(image, text_region(f"{top.name}, {gds_path.rsplit('/', 1)[-1]}", 13 * PIXEL, x, y), "#202020")
    y -= 28 * PIXEL
    present = set(units.values())
    entries = [(title, fill) for title, fill, _ in UNITS if title in present] + [("SRAM", SRAM_FILL)]
    if used:
        entries.append((f"{len(used)} spares used", USED))
    for title, fill in entries:
        image = paint(image, pya.Region(pya.Box(x, y, x + 16 * PIXEL, y + 11 * PIXEL)), fill)
        image = paint(image, text_region(title, 11 * PIXEL, x + 24 * PIXEL, y), "#202020")
        y -= 20 * PIXEL
    for line in ("pins outside the die edge,", "in the colour of their unit,", "dark grey if unused"):
        image = paint(image, text_region(line, 10 * PIXEL, x, y), "#202020")
        y -= 16 * PIXEL
    y -= 14 * PIXEL
    image = paint(image, pya.Region(pya.Box(x, y, x + 200000, y + 3 * PIXEL)), "#202020")
    image = paint(image, text_region("200 um", 10 * PIXEL, x, y + 8 * PIXEL), "#202020")

    write_png(png_path, numpy.round(image).astype(numpy.uint8))
    print(f"layout_image: {len(cells)} cells, {len(srams)} SRAMs, {len(pins)} pins drawn to {png_path}")


if "gds" in globals():
    main(gds, png, globals().get("def_file") or re.sub(r"\.gds$", ".def", gds), globals().get("used"))
elif __name__ == "__main__":
    if len(sys.argv) not in (3, 4, 5):
        raise SystemExit("usage: layout_image.py GDS PNG [DEF [USED_SPARES]]")
    main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) >= 4 else re.sub(r"\.gds$", ".def", sys.argv[1]),
         sys.argv[4] if len(sys.argv) == 5 else None)
