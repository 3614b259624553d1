import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "signoff/checks/scan_shift.py"

PORTS = """
  input clk_dsp, clk_cfg, rst_dsp_n, rst_cfg_n, obs_valid, obs_marker, ref_valid, ref_marker;
  input [255:0] obs_data, ref_data;
  output tap_valid, tap_last, cfg_ack;
  input tap_ready, cfg_req, cfg_we, scan_en, scan_mode;
  output [35:0] tap_data;
  input [15:0] cfg_addr;
  input [31:0] cfg_wdata;
  output [31:0] cfg_rdata;
  input [7:0] scan_in;
  output [7:0] scan_out;
"""


def flop(name, clock, scan_input, output):
    return (f"  sg13g2_sdfrbpq_1 {name} (.Q({output}), .CLK({clock}), .RESET_B(rst_dsp_n), "
            f".SCD({scan_input}), .D(1'b0), .SCE(scan_en));\n")


def netlist(lost):
    """Eight chains of two flops, a lockup latch and a clock gate outside them,
    and the given number of flops in no chain."""
    names = ("clk_dsp clk_cfg rst_dsp_n rst_cfg_n obs_valid obs_marker ref_valid ref_marker obs_data ref_data "
             "tap_valid tap_last cfg_ack tap_ready cfg_req cfg_we scan_en scan_mode tap_data cfg_addr cfg_wdata "
             "cfg_rdata scan_in scan_out").split()
    text = f"module alc ({', '.join(names)});\n{PORTS}"
    for chain in range(8):
        clock = "clk_cfg" if chain == 7 else "clk_dsp"
        text += f"  wire link_{chain}, end_{chain};\n"
        text += flop(f"first_{chain}", clock, f"scan_in[{chain}]", f"link_{chain}")
        text += flop(f"second_{chain}", clock, f"link_{chain}", f"end_{chain}")
        text += f"  sg13g2_buf_1 out_{chain} (.A(end_{chain}), .X(scan_out[{chain}]));\n"
    text += "  wire latch_q, gated;\n"
    text += "  sg13g2_dlhq_1 lockup (.D(link_0), .GATE(clk_dsp), .Q(latch_q));\n"
    text += "  sg13g2_slgcp_1 gate (.GATE(1'b1), .SCE(scan_en), .CLK(clk_dsp), .GCLK(gated));\n"
    for index in range(lost):
        text += f"  wire lost_q_{index};\n"
        text += flop(f"lost_{index}", "gated", f"lost_q_{index}", f"lost_q_{index}")
    return text + "endmodule\n"


def run(tmp_path, lost):
    path = tmp_path / "alc.v"
    path.write_text(netlist(lost))
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(path), "--top", "alc",
                           "--clock", "0-6=clk_dsp", "--clock", "7=clk_cfg", "--out", str(tmp_path / "out")],
                          capture_output=True, text=True)


def test_every_flop_chained_passes(tmp_path):
    result = run(tmp_path, 0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift: 16 flops, 16 in chains, 0 in no chain" in result.stdout
    assert result.stdout.splitlines()[-1] == "scan_shift: PASS"


def test_flop_in_no_chain_fails(tmp_path):
    result = run(tmp_path, 1)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL scan_shift: 1 flop in no chain: lost_0, all in" in result.stdout
    assert "chain 0: shifted through in 2 cycles" in result.stdout
    assert (tmp_path / "out/unchained.txt").read_text() == "sg13g2_sdfrbpq_1 lost_0\n"


def test_failure_names_the_first_five(tmp_path):
    result = run(tmp_path, 7)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "7 flops in no chain: lost_0, lost_1, lost_2, lost_3, lost_4 and 2 more" in result.stdout
    assert len((tmp_path / "out/unchained.txt").read_text().splitlines()) == 7
