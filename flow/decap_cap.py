#!/usr/bin/env python3
"""Capacitance and leakage of the sg13g2 decap cells from the kit's netlist and models."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

PDK = "ihp-sg13g2"
CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
CONDITIONS = [
    ("typ", "mos_tt", 1.20, 25.0),
    ("slow", "mos_ss", 1.08, 125.0),
    ("fast", "mos_ff", 1.32, -40.0),
]
FREQUENCY = 1e6

# a 100 ns ramp is still quasi-static for these devices and keeps gate leakage
# a minor part of the charge in the window
RAMP_STEP = 50e-3
RAMP_TIME = 100e-9
HOLD_TIME = 100e-9
TIME_STEP = 0.1e-9
TOLERANCE = 0.03
SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class DeckError(Exception):
    pass


def spice_number(text):
    match = re.fullmatch(rf"({NUMBER})(meg|[tgkmunpf])?[a-z]*", text.strip().lower())
    if not match:
        raise DeckError(f"cannot read number '{text}'")
    return float(match.group(1)) * SCALE.get(match.group(2), 1.0)


def read_subckt(cdl, name):
    lines = []
    for raw in cdl.read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)

    body = None
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("*"):
            continue
        if fields[0].upper() == ".SUBCKT" and len(fields) > 1 and fields[1] == name:
            body = {"pins": fields[2:], "devices": []}
        elif body is not None and fields[0].upper() == ".ENDS":
            break
        elif body is not None:
            body["devices"].append(fields)

    if body is None:
        raise DeckError(f"subcircuit {name} not found in {cdl}")
    if sorted(pin.upper() for pin in body["pins"]) != ["VDD", "VSS"]:
        raise DeckError(f"{name}: expected pins VDD and VSS, found {' '.join(body['pins'])}")
    if not body["devices"]:
        raise DeckError(f"{name}: no devices in subcircuit")
    return body


def transistors(body, name):
    """Kit MOS models are subcircuits, so CDL M lines become X instances."""
    devices = []
    for fields in body["devices"]:
        if not fields[0].upper().startswith("M") or len(fields) < 6:
            raise DeckError(f"{name}: cannot handle device line '{' '.join(fields)}'")
        parameters = {}
        for item in fields[6:]:
            key, _, value = item.partition("=")
            parameters[key.lower()] = value
        try:
            width = spice_number(parameters["w"])
            length = spice_number(parameters["l"])
            multiplier = spice_number(parameters.get("m", "1"))
        except KeyError as missing:
            raise DeckError(f"{name}: device {fields[0]} has no {missing} parameter")
        devices.append({
            "netlist": " ".join(fields),
            "line": "X" + " ".join(fields),
            "model": fields[5],
            "gate_area": multiplier * width * length * 1e12,
        })
    return devices


def cell_size(lef, name):
    text = lef.read_text()
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise DeckError(f"macro {name} not found in {lef}")
    size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", match.group(1), re.M)
    if not size:
        raise DeckError(f"macro {name} has no SIZE in {lef}")
    return float(size.group(1)), float(size.group(2))


def corner_sections(library):
    return {match.group(1).lower() for match in re.finditer(r"^\s*\.lib\s+(\S+)\s*$", library.read_text(), re.M | re.I)}


def write_deck(path, name, devices, library, corner, vdd, temperature):
    low = vdd - RAMP_STEP / 2
    high = vdd + RAMP_STEP / 2
    ramp_start = HOLD_TIME
    ramp_end = HOLD_TIME + RAMP_TIME
    stop = ramp_end + HOLD_TIME
    window_start = HOLD_TIME / 2
    window_end = ramp_end + HOLD_TIME / 2
    subckt = "\n".join(device["line"] for device in devices)
    path.write_text(f"""* {name} {corner} {vdd} V {temperature} C
.lib {library} {corner}

.subckt {name} VDD VSS
{subckt}
.ends

X1 vdd 0 {name}
Vdd vdd 0 DC {vdd} AC 1 PWL(0 {low} {ramp_start} {low} {ramp_end} {high} {stop} {high})
.temp {temperature}

.control
set numdgt=10
op
let result_leakage = -i(vdd)
print result_leakage
ac lin 1 {FREQUENCY} {FREQUENCY}
let result_ac_capacitance = -imag(i(vdd)) / (2 * pi * {FREQUENCY})
print result_ac_capacitance
tran {TIME_STEP} {stop} 0 {TIME_STEP}
meas tran window_charge integ i(vdd) from={window_start} to={window_end}
meas tran start_current find i(vdd) at={window_start}
meas tran end_current find i(vdd) at={window_end}
let result_window_charge = -window_charge
let result_start_current = -start_current
let result_end_current = -end_current
print result_window_charge
print result_start_current
print result_end_current
.endc
.end
""")


def run_deck(folder, deck, pdk_root):
    environment = dict(os.environ, PDK_ROOT=str(pdk_root), PDK=PDK)
    try:
        process = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, env=environment,
                                 capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise DeckError("ngspice not found on PATH")
    output = process.stdout + process.stderr
    errors = [line.strip() for line in output.splitlines() if re.search(r"\berror\b", line, re.I)]
    if process.returncode != 0 or errors:
        detail = "\n  ".join(errors or output.strip().splitlines()[-10:])
        raise DeckError(f"ngspice failed on {deck.name} (exit {process.returncode}):\n  {detail}")

    results = {}
    for match in re.finditer(r"^result_(\w+)\s*=\s*(\S+)\s*$", output, re.M):
        try:
            results[match.group(1)] = float(match.group(2))
        except ValueError:
            raise DeckError(f"{deck.name}: cannot read result_{match.group(1)} '{match.group(2)}'")
    expected = ["leakage", "ac_capacitance", "window_charge", "start_current", "end_current"]
    missing = [key for key in expected if key not in results]
    if missing:
        raise DeckError(f"{deck.name}: no value for {', '.join(missing)} in ngspice output")
    for key in expected:
        if not math.isfinite(results[key]):
            raise DeckError(f"{deck.name}: {key} is {results[key]}")
    return results


def measure(folder, name, devices, library, corner, vdd, temperature, pdk_root):
    deck = folder / f"{name}_{corner}.sp"
    write_deck(deck, name, devices, library, corner, vdd, temperature)
    results = run_deck(folder, deck, pdk_root)

    # leakage held constant on the holds and linear over the ramp
    window = RAMP_TIME + HOLD_TIME
    leakage_charge = (results["start_current"] + results["end_current"]) / 2 * window
    transient = (results["window_charge"] - leakage_charge) / RAMP_STEP
    small_signal = results["ac_capacitance"]
    if small_signal <= 0 or transient <= 0:
        raise DeckError(f"{deck.name}: non-positive capacitance (ac {small_signal}, transient {transient})")
    return {
        "ac_capacitance_fF": small_signal * 1e15,
        "transient_capacitance_fF": transient * 1e15,
        "difference_percent": (transient - small_signal) / small_signal * 100,
        "leakage_nA": results["leakage"] * 1e9,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="folder holding ihp-sg13g2")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args()

    if not args.pdk_root:
        sys.exit("error: PDK_ROOT is not set and --pdk-root not given")
    pdk_root = Path(args.pdk_root)
    kit = pdk_root / PDK
    cdl = kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
    lef = kit / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    library = kit / "libs.tech/ngspice/models/cornerMOSlv.lib"
    models = [
        kit / "libs.tech/ngspice/models/sg13g2_moslv_mod.lib",
        kit / "libs.tech/ngspice/models/sg13g2_moslv_parm.lib",
        kit / "libs.tech/ngspice/osdi/psp103.osdi",
    ]
    missing = [str(path) for path in [cdl, lef, spiceinit, library, *models] if not path.is_file()]
    if missing:
        sys.exit("error: missing kit file:\n  " + "\n  ".join(missing))

    try:
        sections = corner_sections(library)
        absent = [corner for _, corner, _, _ in CONDITIONS if corner not in sections]
        if absent:
            raise DeckError(f"{library.name} has no section {', '.join(absent)}")

        report = {"pdk": PDK, "frequency_hz": FREQUENCY, "ramp_step_v": RAMP_STEP, "ramp_time_s": RAMP_TIME,
                  "conditions": [{"name": label, "corner": corner, "vdd": vdd, "temperature_c": temperature}
                                 for label, corner, vdd, temperature in CONDITIONS],
                  "cells": {}}
        with tempfile.TemporaryDirectory(prefix="decap_cap_") as scratch:
            folder = Path(scratch)
            shutil.copy(spiceinit, folder / ".spiceinit")
            for name in args.cells:
                devices = transistors(read_subckt(cdl, name), name)
                width, height = cell_size(lef, name)
                entry = {
                    "devices": [device["netlist"] for device in devices],
                    "gate_area_um2": sum(device["gate_area"] for device in devices),
                    "cell_width_um": width,
                    "cell_height_um": height,
                    "cell_area_um2": width * height,
                    "conditions": {},
                }
                for label, corner, vdd, temperature in CONDITIONS:
                    figures = measure(folder, name, devices, library, corner, vdd, temperature, pdk_root)
                    figures["fF_per_um2_cell"] = figures["ac_capacitance_fF"] / entry["cell_area_um2"]
                    figures["fF_per_um2_gate"] = figures["ac_capacitance_fF"] / entry["gate_area_um2"]
                    entry["conditions"][label] = {"corner": corner, "vdd": vdd, "temperature_c": temperature,
                                                  **figures}
                report["cells"][name] = entry
    except DeckError as error:
        sys.exit(f"error: {error}")

    # table
    header = (f"{'cell':<16} {'cond':<5} {'corner':<7} {'V':>5} {'T/C':>5} {'C_ac/fF':>8} {'C_tr/fF':>8} "
              f"{'diff/%':>7} {'gate/um2':>8} {'cell/um2':>8} {'fF/um2':>7} {'leak/nA':>8}")
    print(header)
    print("-" * len(header))
    disagreements = []
    for name, entry in report["cells"].items():
        for label, figures in entry["conditions"].items():
            print(f"{name:<16} {label:<5} {figures['corner']:<7} {figures['vdd']:>5.2f} {figures['temperature_c']:>5.0f} "
                  f"{figures['ac_capacitance_fF']:>8.2f} {figures['transient_capacitance_fF']:>8.2f} "
                  f"{figures['difference_percent']:>7.2f} {entry['gate_area_um2']:>8.3f} {entry['cell_area_um2']:>8.3f} "
                  f"{figures['fF_per_um2_cell']:>7.3f} {figures['leakage_nA']:>8.3f}")
            if abs(figures["difference_percent"]) > TOLERANCE * 100:
                disagreements.append(f"{name} {label}")
    print(f"ac at {FREQUENCY / 1e6:g} MHz; transient ramp {RAMP_STEP * 1e3:g} mV in {RAMP_TIME * 1e9:g} ns "
          f"centred on the bias; fF/um2 is the ac figure over the LEF cell area")

    if args.json:
        Path(args.json).write_text(json.dumps(report, indent=2) + "\n")

    if disagreements:
        sys.exit(f"error: ac and transient differ by more than {TOLERANCE * 100:g}% for {', '.join(disagreements)}")


if __name__ == "__main__":
    main()
