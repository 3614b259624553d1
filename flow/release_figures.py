#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import math
import pathlib
import re
import statistics
import sys

CLOCK = "clk_dsp"
MODE = "func"
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TOTAL = "placed standard cells"
TREE_CLASSES = ["clock buffers", "clock delay buffers", "clock-load cells", "clock gates"]
TIE_CLASSES = ["tie cells, register resets", "tie cells, SRAM pins", "tie cells, other inputs"]
NEEDED_CLASSES = TREE_CLASSES + TIE_CLASSES + ["hold buffers", TOTAL, "filler cells, apart"]
POWER = [("total", "power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
TREE_OUTPUTS = {"X", "Y", "GCLK"}
SINK_MASTERS = re.compile(r"^sg13g2_(s?df[a-z]*|dl[hl]r?q?)_[0-9]+$")
FILLER_MASTERS = re.compile(r"^sg13g2_(fill|decap)_[0-9]+$")


class Failure(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def number(text, kind, where):
    try:
        value = kind(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_classes(path):
    classes = {}
    with open(need_file(path), newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["class", "cells", "area_um2", "share"]:
            raise Failure(f"{path}: header is {header}, not class,cells,area_um2,share")
        for line, row in enumerate(rows, start=2):
            where = f"{path}:{line}"
            if len(row) != 4 or not row[0]:
                raise Failure(f"{where}: cannot parse {row}")
            name, cells, area, share = row
            if name in classes:
                raise Failure(f"{where}: class '{name}' stands twice")
            if share:
                number(share, float, where)
            elif not name.endswith(", apart"):
                raise Failure(f"{where}: class '{name}' has no share")
            classes[name] = (number(cells, int, where), number(area, float, where))
    for name in NEEDED_CLASSES:
        if name not in classes:
            raise Failure(f"{path}: class '{name}' is missing")

    # the standard classes stand above their total
    names = list(classes)
    standard = names[:names.index(TOTAL)]
    count = sum(classes[name][0] for name in standard)
    area = sum(classes[name][1] for name in standard)
    if count != classes[TOTAL][0] or abs(area - classes[TOTAL][1]) > 0.05 * (len(standard) + 1):
        raise Failure(f"{path}: the classes add up to {count} cells and {area:.1f} um2, "
                      f"the total row says {classes[TOTAL][0]} and {classes[TOTAL][1]:.1f}")
    return classes


def read_report(path):
    try:
        report = json.loads(need_file(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    return figures


def figure(figures, key, path):
    if key not in figures:
        raise Failure(f"{path}: figure {key} is missing")
    value = figures[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Failure(f"{path}: figure {key} is {value!r}, not a number")
    return float(value)


def read_masters(path):
    masters = {}
    with open(need_file(path)) as log:
        for line in log:
            if line.startswith("MASTER "):
                fields = line.split()
                if len(fields) != 5:
                    raise Failure(f"{path}: cannot parse '{line.strip()}'")
                masters[fields[1]] = (fields[2], number(fields[4], float, path))
    if not masters:
        raise Failure(f"{path}: no MASTER lines")
    return masters


def def_statements(lines, section, path):
    """Yields (name, master) of each component, or (name, connections) of each net."""
    in_connections = False
    tokens = []
    declared = None
    seen = 0
    for line_number, line in lines:
        text = line.strip()
        if declared is None:
            fields = text.split()
            if len(fields) != 3 or fields[0] != section or not fields[1].isdigit():
                raise Failure(f"{path}:{line_number}: cannot parse '{text}'")
            declared = int(fields[1])
            continue
        if text == f"END {section}":
            if seen != declared:
                raise Failure(f"{path}: {section} declares {declared} statements and holds {seen}")
            return
        if text.startswith("- "):
            seen += 1
            fields = text.split()
            if len(fields) < 2:
                raise Failure(f"{path}:{line_number}: cannot parse '{text}'")
            if section == "COMPONENTS":
                if len(fields) < 3:
                    raise Failure(f"{path}:{line_number}: component without a master")
                yield fields[1], fields[2]
                continue
            name = fields[1]
            tokens = fields[2:]
            in_connections = True
        elif in_connections:
            tokens += text.split()
        elif not text.startswith(("+", ";")) and section == "COMPONENTS":
            raise Failure(f"{path}:{line_number}: cannot parse '{text}'")
        if in_connections and connections_end(tokens):
            in_connections = False
            yield name, net_connections(tokens, path, line_number)
    raise Failure(f"{path}: END {section} is missing")


def connections_end(tokens):
    depth = 0
    for token in tokens:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth == 0 and token in ("+", ";"):
            return True
    return False


def net_connections(tokens, path, line):
    connections = []
    position = 0
    while tokens[position] == "(":
        if ")" not in tokens[position:]:
            raise Failure(f"{path}:{line}: connection without ')'")
        close = tokens.index(")", position)
        group = tokens[position + 1:close]
        if len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]):
            raise Failure(f"{path}:{line}: cannot parse connection {group}")
        connections.append((group[0], group[1]))
        position = close + 1
    if tokens[position] not in ("+", ";"):
        raise Failure(f"{path}:{line}: cannot parse '{' '.join(tokens)}'")
    return connections


def read_def(path):
    components = {}
    nets = {}
    with open(need_file(path)) as layout:
        lines = enumerate(layout, start=1)
        for line_number, line in lines:
            if line.startswith("COMPONENTS "):
                section = itertools.chain([(line_number, line)], lines)
                for name, master in def_statements(section, "COMPONENTS", path):
                    components[name] = master
            elif line.startswith("NETS "):
                section = itertools.chain([(line_number, line)], lines)
                for name, connections in def_statements(section, "NETS", path):
                    nets[name] = connections
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    if not nets:
        raise Failure(f"{path}: no NETS section")
    return components, nets


def clock_tree(components, nets, masters, path):
    """Cells of the clock's tree by CSV class, traced from its port to the registers and SRAM clock pins."""
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
    roots = [net for net, connections in nets.items() if ("PIN", CLOCK) in connections]
    if len(roots) != 1:
        raise Failure(f"{path}: {len(roots)} nets hold the port {CLOCK}")

    tree = {}
    registers = 0
    pending = list(roots)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or instance in tree:
                continue
            if instance not in components:
                raise Failure(f"{path}: net {net} names {instance}, which is no component")
            master = components[instance]
            if master not in masters:
                raise Failure(f"{path}: master {master} of {instance} is not in the sign-off export")
            if masters[master][0].startswith("BLOCK"):
                continue
            if SINK_MASTERS.match(master):
                registers += 1
                continue

            # antenna diodes on clock nets are loads, not tree cells
            if master == "sg13g2_antennanp":
                continue
            if re.match(r"^sg13g2_s?lgcp_[0-9]+$", master):
                kind = "clock gates"
            elif instance.startswith("clkbuf_"):
                kind = "clock buffers"
            elif instance.startswith("delaybuf_"):
                kind = "clock delay buffers"
            elif re.match(r"^clkload[0-9]+$", instance):
                kind = "clock-load cells"
            else:
                raise Failure(f"{path}: {instance} ({master}) on the {CLOCK} tree fits no clock class")
            tree[instance] = (kind, master)
            pending += [pins[instance][out] for out in TREE_OUTPUTS if out in pins[instance]]

    classes = {kind: [0, 0.0] for kind in TREE_CLASSES}
    for kind, master in tree.values():
        classes[kind][0] += 1
        classes[kind][1] += masters[master][1]
    return classes, registers


def read_sinks(path):
    arrivals = []
    with open(need_file(path)) as table:
        for line in table:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise Failure(f"{path}: cannot parse sink row '{line.strip()}'")
                if fields[1] == CLOCK:
                    arrivals.append(number(fields[3], float, path))
    if not arrivals:
        raise Failure(f"{path}: no {CLOCK} sinks")
    return arrivals


def parse_decap(text):
    if text is None:
        return None
    values = {}
    for part in text.split(","):
        name, equals, value = part.partition("=")
        name = name.strip()
        if not equals or f"sg13g2_{name}" not in DECAPS or name in values:
            raise Failure(f"--decap-ff '{text}': give decap_4=X,decap_8=Y in fF")
        values[name] = number(value.strip(), float, "--decap-ff")
    if len(values) != len(DECAPS):
        raise Failure(f"--decap-ff '{text}': give decap_4=X,decap_8=Y in fF")
    return {f"sg13g2_{name}": value for name, value in values.items()}


def collect(label, folder, classes_path, decap_ff):
    folder = pathlib.Path(folder)
    report_path = folder / "report.json"
    figures = read_report(report_path)
    classes = read_classes(pathlib.Path(classes_path))
    masters = read_masters(folder / "layout" / "export.log")
    def_path = folder / "layout" / "final.def"
    components, nets = read_def(def_path)
    run = {"label": label, "signoff": str(folder), "cell_classes": str(classes_path)}

    # cells
    run["classes"] = {name: {"cells": cells, "area_um2": area} for name, (cells, area) in classes.items()}
    placed = figure(figures, "placed_cells", report_path)
    area = figure(figures, "cell_area_um2", report_path)
    if placed != classes[TOTAL][0] or abs(area - classes[TOTAL][1]) > 0.06:
        raise Failure(f"{classes_path} counts {classes[TOTAL][0]} cells of {classes[TOTAL][1]:.1f} um2, "
                      f"{report_path} {placed:.0f} of {area:.1f} um2; they are of different databases")
    fillers = sum(1 for master in components.values() if FILLER_MASTERS.match(master))
    if fillers != classes["filler cells, apart"][0]:
        raise Failure(f"{classes_path} counts {classes['filler cells, apart'][0]} filler cells, "
                      f"{def_path} {fillers}; they are of different databases")

    # clock tree
    tree, registers = clock_tree(components, nets, masters, def_path)
    for kind, (cells, _) in tree.items():
        if cells > classes[kind][0]:
            raise Failure(f"{def_path} has {cells} {kind} on {CLOCK}, {classes_path} {classes[kind][0]} in all")
    run["clock_tree"] = {kind: {"cells": cells, "area_um2": area} for kind, (cells, area) in tree.items()}
    run["clock_classes"] = {"cells": sum(classes[kind][0] for kind in TREE_CLASSES),
                            "area_um2": sum(classes[kind][1] for kind in TREE_CLASSES)}

    # insertion delay and skew
    worst_skew = figure(figures, "clock_skew_ns", report_path)
    run["insertion_delay_ns"] = {}
    run["skew_ns"] = {}
    for corner, name in CORNERS.items():
        mean = figure(figures, f"clock_arrival_{CLOCK}_{MODE}_{name}_ns", report_path)
        table = folder / "timing" / MODE / name / "sta.tsv"
        arrivals = read_sinks(table)
        if abs(statistics.mean(arrivals) - mean) > 1e-6:
            raise Failure(f"{table}: mean {CLOCK} arrival {statistics.mean(arrivals):.6f} ns, "
                          f"{report_path} {mean:.6f} ns")
        if len(arrivals) != registers:
            raise Failure(f"{table}: {len(arrivals)} {CLOCK} sinks, {def_path} {registers} registers on its tree")
        skew = max(arrivals) - min(arrivals)
        if skew > worst_skew + 1e-9:
            raise Failure(f"{table}: {CLOCK} skew {skew:.6f} ns exceeds clock_skew_ns {worst_skew:.6f} ns")
        run["insertion_delay_ns"][corner] = mean
        run["skew_ns"][corner] = skew
    run["clock_skew_ns"] = worst_skew

    # power and slack
    run["power_mw"] = {group: figure(figures, key, report_path) for group, key in POWER}
    run["setup_slack_ns"] = figure(figures, "setup_slack_ns", report_path)
    run["hold_slack_ns"] = figure(figures, "hold_slack_ns", report_path)
    run["tie_cells"] = {"cells": sum(classes[name][0] for name in TIE_CLASSES),
                        "area_um2": sum(classes[name][1] for name in TIE_CLASSES)}

    # decap
    counts = {master: sum(1 for used in components.values() if used == master) for master in DECAPS}
    run["decap_cells"] = counts
    if decap_ff is None:
        run["decap_pf"] = None
    else:
        run["decap_pf"] = sum(counts[master] * decap_ff[master] for master in DECAPS) / 1000.0
    return run


def cells(entry):
    return f"{entry['cells']:,} ({entry['area_um2']:,.1f} um2)"


def rows(runs):
    names = []
    for run in runs:
        names += [name for name in run["classes"] if name not in names]
    # a class that a release added is absent from the tables of earlier ones
    table = [(name[0].upper() + name[1:], [cells(run["classes"][name]) if name in run["classes"] else "no such class"
                                           for run in runs]) for name in names]
    table.append((f"Clock tree on {CLOCK}", [cells({
        "cells": sum(entry["cells"] for entry in run["clock_tree"].values()),
        "area_um2": sum(entry["area_um2"] for entry in run["clock_tree"].values())}) for run in runs]))
    for kind in TREE_CLASSES:
        table.append((f"Clock tree on {CLOCK}, {kind}", [cells(run["clock_tree"][kind]) for run in runs]))
    table.append(("Clock classes, both clocks", [cells(run["clock_classes"]) for run in runs]))
    for corner in CORNERS:
        table.append((f"{CLOCK} insertion delay, {corner}", [f"{run['insertion_delay_ns'][corner]:.3f} ns" for run in runs]))
    for corner in CORNERS:
        table.append((f"{CLOCK} skew, {corner}", [f"{run['skew_ns'][corner]:.3f} ns" for run in runs]))
    table.append(("Clock skew, worst (clock_skew_ns)", [f"{run['clock_skew_ns']:.3f} ns" for run in runs]))
    for group, _ in POWER:
        table.append((f"Power, {group}", [f"{run['power_mw'][group]:.2f} mW" for run in runs]))
    table.append(("Setup slack, worst", [f"{run['setup_slack_ns']:+.6f} ns" for run in runs]))
    table.append(("Hold slack, worst", [f"{run['hold_slack_ns']:+.6f} ns" for run in runs]))
    table.append(("Tie cells, three classes", [cells(run["tie_cells"]) for run in runs]))
    table.append(("Decap cells, decap_4 and decap_8",
                  [" and ".join(f"{run['decap_cells'][master]:,}" for master in DECAPS) for run in runs]))
    table.append(("Decap capacitance", ["not given" if run["decap_pf"] is None else f"{run['decap_pf']:,.3f} pF"
                                        for run in runs]))
    return table


def render(runs, table):
    heading = ("Figure", [run["label"] for run in runs])
    widths = [max(len(label) for label, _ in [heading] + table)]
    for column in range(len(runs)):
        widths.append(max(len(values[column]) for _, values in [heading] + table))
    rule = "  ".join("=" * width for width in widths)

    def line(label, values):
        return "  ".join(text.ljust(width) for text, width in zip([label] + values, widths)).rstrip()

    lines = [rule, line(*heading), rule] + [line(label, values) for label, values in table] + [rule]
    notes = [
        "",
        "Cell counts are those of ``flow/cell_classes.tcl`` with their area. The",
        f"{CLOCK} tree is traced in sign-off's DEF from the {CLOCK} port to the",
        "registers and SRAM clock pins, and its cells are sorted into the four",
        "clock classes of the cell table, which hold the trees of both clocks.",
        f"Insertion delay is sign-off's mean {CLOCK} arrival at the registers in",
        f"{MODE} mode, and skew the spread of those arrivals in sign-off's timing",
        "tables. Slack is the worst over modes and corners. Decap capacitance is",
        "the count of each decap cell times the capacitance given with",
        "``--decap-ff``.",
    ]
    return "\n".join(lines + notes) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Figures of sign-off runs, one column per run.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF_DIR", "CSV"))
    parser.add_argument("--decap-ff", help="capacitance per decap cell in fF, as decap_4=X,decap_8=Y")
    parser.add_argument("--json", type=pathlib.Path)
    args = parser.parse_args()

    try:
        decap_ff = parse_decap(args.decap_ff)
        runs = [collect(label, folder, classes, decap_ff) for label, folder, classes in args.run]
        text = render(runs, rows(runs))
    except (Failure, OSError) as error:
        print(f"release_figures: {error}", file=sys.stderr)
        return 1

    if args.json:
        args.json.write_text(json.dumps({"decap_ff": decap_ff, "runs": runs}, indent=1) + "\n")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
