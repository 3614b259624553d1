"""The strict antenna check on three small layouts, drawn here with KLayout's
Python module ($PYTHON_EXE): a gate under a large Metal4 plate with no
diffusion, the same gate with a diffusion that joins it only on Metal5, and
the same gate with the diffusion joined on Metal1. The kit's deck passes the
second (a diffusion anywhere on the net protects it); the check must not."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "signoff/checks/antenna_gds.py"

DRAW = r"""
import sys
import klayout.db as db

case, path, plate = sys.argv[1], sys.argv[2], float(sys.argv[3])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {name: layout.layer(number, 0) for name, number in
          [("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("via1", 19), ("metal2", 10),
           ("via2", 29), ("metal3", 30), ("via3", 49), ("metal4", 50), ("via4", 66), ("metal5", 67)]}

def box(name, x1, y1, x2, y2):
    top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

def stack(x, y, upto):
    # a contact on the point and a via stack up to the named metal
    box("cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    order = ["metal1", "via1", "metal2", "via2", "metal3", "via3", "metal4", "via4", "metal5"]
    for name in order[:order.index(upto) + 1]:
        half = 0.1 if name.startswith("via") else 0.3
        box(name, x - half, y - half, x + half, y + half)

# the gate: 0.13 um of poly across 1 um of active, 0.13 um2
box("activ", 0.0, 0.0, 1.0, 1.0)
box("gatpoly", 0.435, -0.5, 0.565, 2.0)
box("gatpoly", 0.3, 1.5, 0.7, 2.0)
stack(0.5, 1.75, "metal5" if case != "bare" else "metal4")
# a Metal4 plate of the given area on the gate, 5 um wide
box("metal4", 0.2, 1.45, 5.2, 1.45 + plate / 5.0)
if case == "high":
    # a diffusion joined to the gate only through Metal5
    box("activ", 30.0, 0.0, 32.0, 2.0)
    stack(31.0, 1.75, "metal5")
    box("metal5", 0.2, 1.45, 31.3, 2.05)
if case == "low":
    # a diffusion joined to the gate on Metal1
    box("activ", 30.0, 0.0, 32.0, 2.0)
    stack(31.0, 1.75, "metal1")
    box("metal1", 0.2, 1.45, 31.3, 2.05)
layout.write(path)
"""


def draw(tmp_path, case, plate=400.0):
    """The layout of a case with a Metal4 plate of the given area (um2) on a
    gate of 0.13 um2; 400 um2 makes a ratio of about 3,000, and the metal
    below Metal4 adds 8.3 to the ratio."""
    python = os.environ.get("PYTHON_EXE")
    if not python:
        pytest.fail("PYTHON_EXE is not set: no KLayout Python module to draw the test layouts")
    gds = tmp_path / f"{case}_{plate:g}.gds"
    subprocess.run([python, "-c", DRAW, case, str(gds), str(plate)], check=True)
    return gds


def check(tmp_path, gds):
    return subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--top", "top",
                           "--out", str(tmp_path / (gds.stem + "_out")), "--threads", "1"],
                          capture_output=True, text=True, timeout=600)


def test_bare_gate_fails(tmp_path):
    run = check(tmp_path, draw(tmp_path, "bare"))
    assert run.returncode == 1, run.stdout
    assert "FAIL Ant.b_Metal4" in run.stdout
    assert run.stdout.splitlines()[-1] == "antenna_gds: FAIL"


def test_diffusion_joined_only_above_fails(tmp_path):
    run = check(tmp_path, draw(tmp_path, "high"))
    assert run.returncode == 1, run.stdout
    assert "FAIL Ant.b_Metal4" in run.stdout
    assert "FAIL Ant.b_Metal3" not in run.stdout
    assert run.stdout.splitlines()[-1] == "antenna_gds: FAIL"


def test_diffusion_joined_on_metal1_passes(tmp_path):
    run = check(tmp_path, draw(tmp_path, "low"))
    assert run.returncode == 0, run.stdout
    assert run.stdout.splitlines()[-1] == "antenna_gds: PASS"


def test_ratio_within_the_standing_bound_stands(tmp_path):
    # (210 - 8.3) x 0.13 um2 of Metal4: a cumulative ratio of 210
    run = check(tmp_path, draw(tmp_path, "bare", (210.0 - 8.31) * 0.13))
    assert run.returncode == 0, run.stdout
    assert "STAND Ant.b_Metal4 at (0.50, 0.50): ratio 210.0" in run.stdout
    assert "FAIL" not in run.stdout
    assert run.stdout.splitlines()[-1] == "antenna_gds: PASS"


def test_ratio_above_the_standing_bound_fails(tmp_path):
    run = check(tmp_path, draw(tmp_path, "bare", (225.0 - 8.31) * 0.13))
    assert run.returncode == 1, run.stdout
    assert "FAIL Ant.b_Metal4 at (0.50, 0.50): ratio 225.0" in run.stdout
    assert run.stdout.splitlines()[-1] == "antenna_gds: FAIL"


def test_missing_gds_fails(tmp_path):
    run = check(tmp_path, tmp_path / "none.gds")
    assert run.returncode == 1
    assert run.stdout.splitlines()[-1] == "antenna_gds: FAIL"
