include = "signoff/alc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/alc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/alc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/alc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.78]
output_ns = [0.0, 1.78]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; the RTL ties scan_out low"
