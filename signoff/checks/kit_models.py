import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Every flop and latch output, and every SRAM read port, gets this delay in
# the run-time copies of the kit models. With zero delays a flop behind more
# clock buffers can see its neighbour's new Q in the same time step.
CLOCK_TO_Q_NS = 0.1

# Icarus messages that change nothing here: specify blocks are not simulated,
# and an always_comb that wakes on a whole vector computes the same values.
HARMLESS = [
    "sorry: ifnone with an edge-sensitive path is not supported",
    "sorry: constant selects in always_* processes are not fully supported",
]

MACRO_FILES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


class CheckError(Exception):
    pass


def repository_root():
    for folder in Path(__file__).resolve().parents:
        if (folder / "design.json").is_file() and (folder / ".git").exists():
            return folder
    raise CheckError("no repository root with design.json above " + __file__)


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def icarus():
    """iverilog and the vvp beside it. Icarus 12 leaves the delayed timing-check
    nets of the kit models undriven, so older releases are refused."""
    iverilog = Path(require_tool("iverilog"))
    vvp = iverilog.parent / "vvp"
    if not vvp.is_file():
        raise CheckError(f"no vvp beside {iverilog}")
    banner = subprocess.run([str(iverilog), "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", banner)
    if match is None or int(match.group(1)) < 13:
        raise CheckError(f"{iverilog} is not Icarus Verilog 13 or later")
    return str(iverilog), str(vvp)


def kit_folder():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    if not folder.is_dir():
        raise CheckError(f"no IHP kit at {folder}")
    return folder


def require_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def patch(text, pattern, replacement, least, name):
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count < least:
        raise CheckError(f"{name}: expected at least {least} outputs to delay, found {count}")
    return text


def cell_models(out):
    """Copies of the standard cell models with the clock-to-Q delay."""
    source = kit_folder() / "sg13g2_stdcell" / "verilog"
    out.mkdir(parents=True, exist_ok=True)
    cells = require_file(source / "sg13g2_stdcell.v").read_text()
    cells = patch(cells, r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                  rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", 21, "sg13g2_stdcell.v")
    (out / "sg13g2_stdcell.v").write_text(cells)
    shutil.copyfile(require_file(source / "sg13g2_udp.v"), out / "sg13g2_udp.v")
    return [out / "sg13g2_udp.v", out / "sg13g2_stdcell.v"]


def macro_models(out, names):
    """Wrappers of the named SRAMs and the behavioural cores that they use."""
    source = kit_folder() / "sg13g2_sram" / "verilog"
    out.mkdir(parents=True, exist_ok=True)
    files = []
    cores = set()
    for name in names:
        files.append(require_file(source / f"{name}.v"))
        prefix = next((p for p in MACRO_FILES if name.startswith(p + "_")), None)
        if prefix is None:
            raise CheckError(f"no behavioural core known for {name}")
        cores.add(MACRO_FILES[prefix])

    # the cores carry no timescale of their own, so the copy states one
    for core in sorted(cores):
        text = require_file(source / core).read_text()
        text = patch(text, r"^assign\s+(\w_DOUT)\s*=", rf"assign #({CLOCK_TO_Q_NS}) \1 =", 1, core)
        (out / core).write_text("`timescale 1ns/10ps\n" + text)
        files.append(out / core)
    return files


def run(command, log, timeout, cwd=None):
    """Runs a command into a log file. A time-out or a non-zero exit raises."""
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def compile_messages(log):
    """Warnings and errors of a compile log, harmless ones aside."""
    bad = []
    for line in log.splitlines():
        if not re.search(r"warning|sorry|error", line, re.I):
            continue
        if any(text in line for text in HARMLESS):
            continue
        bad.append(line.strip())
    return bad


def finish(name, failures, notes=()):
    for line in notes:
        print(line)
    if failures:
        for line in failures:
            print(f"FAIL {name}: {line}")
        print(f"{name}: FAIL")
        sys.exit(1)
    print(f"{name}: PASS")
