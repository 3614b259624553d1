#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a stitched alc netlist in Icarus."""

import argparse
import json
import random
import re
import sys
import time
from collections import Counter
from pathlib import Path

# modules beside this script, imported without leaving bytecode in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402
from kit_models import CheckError  # noqa: E402
from netlist import read_cell_pins, read_netlist  # noqa: E402

# scan path elements that pass the shifted bit on
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LOCKUPS = re.compile(r"sg13g2_dl[lh]\w*_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")

WINDOW = 64
SEED = 20240


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.sinks = {}
        self.drivers = {}
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            if cell not in cells:
                raise CheckError(f"instance {name}: no model for cell {cell}")
            pins = {}
            for pin, bits in connections.items():
                if pin not in cells[cell]:
                    raise CheckError(f"instance {name}: cell {cell} has no pin {pin}")
                direction, width = cells[cell][pin]
                if bits and len(bits) != width:
                    raise CheckError(f"instance {name}: pin {pin} has {len(bits)} bits, {cell} has {width}")
                for position, bit in enumerate(bits):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = module.find(bit)
                    pins[key] = net
                    table = self.drivers if direction == "output" else self.sinks
                    table.setdefault(net, []).append((name, key))
            self.pins[name] = pins
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                net = module.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("", bit))
                else:
                    self.sinks.setdefault(net, []).append(("", bit))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def scan_targets(self, start, parity=0):
        """Scan inputs and scan_out bits that a net reaches through buffers,
        inverters and lockup latches, with the inversion and latches on the way."""
        found = []
        visited = set()
        pending = [(start, parity, ())] if start is not None else []
        while pending:
            net, parity, latches = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in self.sinks.get(net, []):
                if instance == "":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity, latches))
                    continue
                cell = self.cell(instance)
                if SCAN_FLOPS.match(cell) and pin == "SCD":
                    found.append(("flop", instance, parity, latches))
                elif BUFFERS.match(cell) and pin == "A":
                    pending.append((self.net(instance, "X"), parity, latches))
                elif INVERTERS.match(cell) and pin == "A":
                    pending.append((self.net(instance, "Y"), parity ^ 1, latches))
                elif LOCKUPS.match(cell) and pin == "D":
                    for output, inversion in (("Q", 0), ("Q_N", 1)):
                        if self.net(instance, output) is not None:
                            pending.append((self.net(instance, output), parity ^ inversion, latches + (instance,)))
        return found

    def clock_source(self, net, cache):
        """The input port behind a clock pin, through buffers, inverters and clock gates."""
        if net in cache:
            return cache[net]
        source = None
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            source = "undriven" if not drivers else "several drivers"
        else:
            instance, pin = drivers[0]
            if instance == "":
                source = pin
            else:
                cell = self.cell(instance)
                if BUFFERS.match(cell) or INVERTERS.match(cell):
                    source = self.clock_source(self.net(instance, "A"), cache)
                    if INVERTERS.match(cell):
                        source = source[len("inverted "):] if source.startswith("inverted ") else "inverted " + source
                elif CLOCK_GATES.match(cell):
                    source = self.clock_source(self.net(instance, "CLK"), cache)
                else:
                    source = f"{cell} {instance}"
        cache[net] = source
        return source


def trace(design, chains):
    """Follows every chain from scan_in[i] to scan_out[i]."""
    failures = []
    results = []
    owner = {}
    for index in range(chains):
        flops = []
        parity = 0
        latches = []
        broken = None
        targets = design.scan_targets(design.module.find(f"scan_in[{index}]"))
        while broken is None:
            where = f"after {flops[-1]}" if flops else f"from scan_in[{index}]"
            if not targets:
                broken = f"chain {index}: the scan path {where} reaches no scan flop and no scan_out"
                break
            if len(targets) > 1:
                names = ", ".join(t[1] for t in targets[:4])
                broken = f"chain {index}: the scan path {where} forks to {names}"
                break
            kind, name, parity, passed = targets[0]
            latches += passed
            if kind == "port":
                if name != f"scan_out[{index}]":
                    broken = f"chain {index}: the scan path {where} ends at {name}"
                break
            if name in owner:
                broken = f"chain {index}: {name} is already in chain {owner[name]}"
                break
            owner[name] = index
            flops.append(name)
            targets = design.scan_targets(design.net(name, "Q"), parity)
            targets += design.scan_targets(design.net(name, "Q_N"), parity ^ 1)
        if broken:
            failures.append(broken)
        results.append({"flops": flops, "inverting": parity, "latches": latches, "complete": broken is None})
    return results, failures


def all_flops(design):
    return [name for name, (cell, _) in design.module.instances.items()
            if "CLK" in design.cells[cell] and ("Q" in design.cells[cell] or "Q_N" in design.cells[cell])
            and not CLOCK_GATES.match(cell)]


def expand_chains(text, chains):
    """'0-6=clk_dsp' gives {0: 'clk_dsp', ..., 6: 'clk_dsp'}."""
    wanted = {}
    for item in text or []:
        span, _, clock = item.partition("=")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            if not 0 <= index < chains:
                raise CheckError(f"--clock {item}: no chain {index}")
            wanted[index] = clock
    return wanted


def simulate(args, root, out, design_json, chains, lengths):
    iverilog, vvp = kit_models.icarus()
    cycles = max(lengths) + WINDOW + 8
    generator = random.Random(SEED)
    patterns = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(out / "patterns.mem", "w") as stream:
        for word in patterns:
            stream.write("".join(str(bit) for bit in reversed(word)) + "\n")

    bench = kit_models.require_file(root / "signoff" / "checks" / "scan_shift_tb.sv")
    models = kit_models.cell_models(out / "models") + kit_models.macro_models(out / "models", design_json["macros"])
    command = [iverilog, "-g2012", "-DFUNCTIONAL", f"-DALC_TOP={args.top}", "-s", "alc_scan_shift_tb",
               "-o", str(out / "scan_shift.vvp"), str(bench), str(Path(args.netlist).resolve())]
    command += [str(path) for path in models]
    log = kit_models.run(command, out / "compile.log", args.timeout, cwd=root)
    failures = [f"compile: {line}" for line in kit_models.compile_messages(log)]

    command = [vvp, "-n", str(out / "scan_shift.vvp"), f"+patterns={out / 'patterns.mem'}", f"+cycles={cycles}"]
    log = kit_models.run(command, out / "sim.log", args.timeout, cwd=root)
    samples = {}
    ended = False
    for line in log.splitlines():
        fields = line.split()
        if line.startswith("SHIFT END"):
            ended = True
        elif len(fields) == 3 and fields[0] == "SHIFT":
            samples[int(fields[1])] = fields[2][::-1]
    if not ended or len(samples) != cycles:
        failures.append(f"the shift simulation stopped after {len(samples)} of {cycles} cycles, see {out / 'sim.log'}")
        return failures, {}
    return failures, {"patterns": patterns, "samples": samples, "cycles": cycles}


def measured_delay(inputs, outputs):
    """The shift delay and polarity that explain every output from the delay on."""
    cycles = len(outputs)
    for delay in range(1, cycles - WINDOW + 1):
        for polarity in (0, 1):
            if all(outputs[n] == str(inputs[n - delay] ^ polarity) for n in range(delay, cycles)):
                return delay, polarity
    return None, None


def check(args):
    root = kit_models.repository_root()
    design_json = json.loads((root / "design.json").read_text())
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist_path = kit_models.require_file(Path(args.netlist).resolve())
    kit_models.icarus()
    notes = [f"scan_shift: netlist {args.netlist}, top {args.top}"]

    # structure
    start = time.monotonic()
    models = kit_models.cell_models(out / "models") + kit_models.macro_models(out / "models", design_json["macros"])
    design = Design(read_netlist(netlist_path, args.top), read_cell_pins(models))
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in design.module.directions:
            raise CheckError(f"{args.top} has no port {port}")
    first, last = design.module.ranges.get("scan_in", (0, 0))
    chains = abs(first - last) + 1
    results, failures = trace(design, chains)
    wanted = expand_chains(args.clock, chains)
    cache = {}
    chained = set()
    rows = []
    for index, result in enumerate(results):
        chained.update(result["flops"])
        clocks = Counter(design.clock_source(design.net(flop, "CLK"), cache) for flop in result["flops"])
        clock_text = ", ".join(f"{name} ({count})" for name, count in sorted(clocks.items())) or "none"
        rows.append(f"chain {index}: {len(result['flops'])} flops, clock {clock_text}, "
                    f"{'inverting' if result['inverting'] else 'not inverting'}, {len(result['latches'])} lockup latches")
        if result["complete"] and not result["flops"]:
            failures.append(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
        if index in wanted and result["flops"] and set(clocks) != {wanted[index]}:
            failures.append(f"chain {index}: clocked by {clock_text}, expected {wanted[index]} alone")

    flops = all_flops(design)
    outside = sorted(set(flops) - chained)
    with open(out / "chains.txt", "w") as stream:
        for index, result in enumerate(results):
            stream.write(f"# chain {index}, scan_in[{index}] first\n")
            stream.writelines(f"{flop}\n" for flop in result["flops"])
    with open(out / "unchained.txt", "w") as stream:
        stream.writelines(f"{design.cell(flop)} {flop}\n" for flop in outside)
    types = Counter(design.cell(flop) for flop in outside)
    notes += rows
    notes.append(f"scan_shift: {len(flops)} flops, {len(chained)} in chains, {len(outside)} in no chain"
                 + (" (" + ", ".join(f"{count} {cell}" for cell, count in sorted(types.items())) + ")" if outside else ""))
    unchained = []
    if outside:
        more = f" and {len(outside) - 5} more" if len(outside) > 5 else ""
        unchained.append(f"{len(outside)} flop{'s' if len(outside) > 1 else ''} in no chain: {', '.join(outside[:5])}{more}, "
                         f"all in {out / 'unchained.txt'}")
    traced = time.monotonic()
    notes.append(f"scan_shift: trace {traced - start:.1f} s")
    if failures:
        notes.append("scan_shift: shift not simulated, the trace failed")
        return failures + unchained, notes

    # shift, which still runs when flops are left out of every chain
    failures = unchained
    lengths = [len(result["flops"]) for result in results]
    sim_failures, run = simulate(args, root, out, design_json, chains, lengths)
    failures += sim_failures
    notes.append(f"scan_shift: simulation {time.monotonic() - traced:.1f} s")
    if not run:
        return failures, notes
    for index, result in enumerate(results):
        inputs = [word[index] for word in run["patterns"]]
        outputs = [run["samples"][n][index] for n in range(run["cycles"])]
        length = lengths[index]
        expected = [str(inputs[n - length] ^ result["inverting"]) for n in range(length, run["cycles"])]
        if outputs[length:] == expected:
            notes.append(f"chain {index}: shifted through in {length} cycles, {run['cycles'] - length} bits compared")
            continue
        delay, polarity = measured_delay(inputs, outputs)
        if delay is None:
            unknown = sum(1 for bit in outputs[length:] if bit not in "01")
            failures.append(f"chain {index}: scan_out[{index}] follows scan_in[{index}] at no delay "
                            f"({unknown} unknown bits after cycle {length})")
        else:
            failures.append(f"chain {index}: shifts through in {delay} cycles"
                            f"{', inverted' if polarity else ''}, the netlist links {length} flops"
                            f"{', inverted' if result['inverting'] else ''}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, help="build folder for models, logs and the simulation")
    parser.add_argument("--clock", action="append", metavar="CHAINS=PORT",
                        help="expected clock of chains, e.g. 0-6=clk_dsp; may be repeated")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()
    try:
        failures, notes = check(args)
    except CheckError as error:
        failures, notes = [str(error)], []
    except (OSError, KeyError, ValueError) as error:
        failures, notes = [f"{type(error).__name__}: {error}"], []
    kit_models.finish("scan_shift", failures, notes)


if __name__ == "__main__":
    main()
