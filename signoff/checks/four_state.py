#!/usr/bin/env python3
"""Four-state reset check of the alc block in Icarus, on the RTL or on a netlist."""

import argparse
import json
import sys
import time
from pathlib import Path

# modules beside this script, imported without leaving bytecode in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402
from kit_models import CheckError  # noqa: E402


def check(args):
    root = kit_models.repository_root()
    design = json.loads((root / args.design).read_text())
    top = args.top or design["top"]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    iverilog, vvp = kit_models.icarus()

    if args.netlist:
        sources = [kit_models.require_file(Path(args.netlist).resolve())]
        label = f"netlist {args.netlist}"
    else:
        sources = [kit_models.require_file(root / name) for name in design["files"]]
        label = f"RTL of {args.design}"
    bench = kit_models.require_file(root / "signoff" / "checks" / "four_state_tb.sv")
    models = kit_models.cell_models(out / "models")
    models += kit_models.macro_models(out / "models", design["macros"])

    command = [iverilog, "-g2012", "-DFUNCTIONAL", f"-DALC_TOP={top}", f"-DALC_ID=32'h{args.id:08X}",
               "-s", "alc_four_state_tb",
               "-o", str(out / "four_state.vvp"), str(bench)]
    command += [str(path) for path in sources + models]
    start = time.monotonic()
    log = kit_models.run(command, out / "compile.log", args.timeout, cwd=root)
    failures = [f"compile: {line}" for line in kit_models.compile_messages(log)]
    compiled = time.monotonic()

    command = [vvp, "-n", str(out / "four_state.vvp")] + (["+frame"] if args.frame else [])
    log = kit_models.run(command, out / "sim.log", args.timeout, cwd=root)
    finished = time.monotonic()
    failures += [line for line in log.splitlines() if line.startswith("FOUR-STATE FAIL")]
    end = [line for line in log.splitlines() if line.startswith("FOUR-STATE END")]
    if not end:
        failures.append(f"the simulation stopped before its end, see {out / 'sim.log'}")
    elif end[-1] != "FOUR-STATE END 0 failures":
        failures.append(end[-1])
    summary = [line for line in log.splitlines() if line.startswith("FOUR-STATE SUMMARY")]
    notes = [f"four_state: {label}, top {top}" + (", to the first tap frame" if args.frame else "")]
    notes += summary
    notes.append(f"four_state: compile {compiled - start:.1f} s, simulation {finished - compiled:.1f} s")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of the design description without it")
    parser.add_argument("--design", default="design.json", help="design description, from the repository root")
    parser.add_argument("--id", type=lambda text: int(text, 16), default=0x414C4301,
                        help="the ID register's value, in hexadecimal")
    parser.add_argument("--top", help="top module, design.json's top by default")
    parser.add_argument("--out", required=True, help="build folder for models, logs and the simulation")
    parser.add_argument("--frame", action="store_true",
                        help="run the first iteration to its tap frame, about 40 us more")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()
    try:
        failures, notes = check(args)
    except CheckError as error:
        failures, notes = [str(error)], []
    except (OSError, KeyError, ValueError) as error:
        failures, notes = [f"{type(error).__name__}: {error}"], []
    kit_models.finish("four_state", failures, notes)


if __name__ == "__main__":
    main()
