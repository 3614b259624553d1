import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/handoff/check_lef_pins.py"
LEF = ROOT / "handoff/alc.lef"
REFERENCE = ROOT / "handoff/alc_pins_1.0.json"

CFG_ACK = "RECT  374.78 1843.2 374.98 1843.92 ;"
CFG_ADDR_0 = """  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  354.62 1843.2 354.82 1843.92 ;
    END
  END cfg_addr[0]
"""
SPARE = """  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  380.06 1843.2 380.26 1843.92 ;
    END
  END spare_in
  PIN VDD
"""
VDD_STRIPE = "RECT  51.72 11.12 57.72 1833.52 ;"


def check(lef):
    return subprocess.run([sys.executable, str(SCRIPT), "--reference", str(REFERENCE), str(lef)],
                          capture_output=True, text=True)


def mutated(tmp_path, old, new):
    text = LEF.read_text()
    assert text.count(old) == 1
    path = tmp_path / "alc.lef"
    path.write_text(text.replace(old, new))
    return path


def test_committed_lef_matches():
    result = check(LEF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "LEF PINS MATCH"


# the committed abstract is a later release's, whose pins, size and supplies
# are release 1.0's while its obstructions and checksum differ
def test_reference_is_written_from_the_committed_lef(tmp_path):
    target = tmp_path / "pins.json"
    source = "release 1.0's handoff/alc.lef at commit 7f4f413"
    result = subprocess.run([sys.executable, str(SCRIPT), "--write-reference", str(LEF), str(target), "--source", source],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    written = json.loads(target.read_text())
    reference = json.loads(REFERENCE.read_text())
    for content in written, reference:
        del content["lef_sha256"]
    assert written == reference


@pytest.mark.parametrize("old, new, difference", [
    (CFG_ACK, "RECT  374.785 1843.2 374.985 1843.92 ;", "pin cfg_ack: moved by (0.005, 0) um"),
    (CFG_ADDR_0, "", "pin cfg_addr[0]: missing"),
    ("  PIN VDD\n", SPARE, "pin spare_in: added"),
    (VDD_STRIPE, "RECT  51.72 11.12 57.72 1833.53 ;",
     "pin VDD: shape TopMetal1 RECT 51.72 11.12 57.72 1833.52 changed to TopMetal1 RECT 51.72 11.12 57.72 1833.53"),
], ids=["moved", "removed", "added", "supply"])
def test_changed_lef_fails(tmp_path, old, new, difference):
    result = check(mutated(tmp_path, old, new))
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert lines == [difference, "LEF PINS DIFFER: 1"]


@pytest.mark.parametrize("old, new", [
    ("  PIN cfg_ack\n    DIRECTION OUTPUT ;\n", "  PIN cfg_ack\n    DIRECTION OUTPUT ;\n    SHAPE ABUTMENT ;\n"),
    (CFG_ACK, CFG_ACK + "\n        VIA 374.88 1843.5 Via3 ;"),
    (CFG_ACK, "RECT  374.78 1843.2 374.98 ;"),
], ids=["pin statement", "port statement", "short rect"])
def test_unreadable_lef_fails(tmp_path, old, new):
    result = check(mutated(tmp_path, old, new))
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "LEF PINS UNREADABLE"


def test_missing_lef_fails(tmp_path):
    result = check(tmp_path / "alc.lef")
    assert result.returncode == 1
    assert "LEF PINS MATCH" not in result.stdout
