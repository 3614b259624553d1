include = "signoff/alc.limits.toml"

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

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so that the tester drives each reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_cfg_port.cfg_up", "u_regs.ack_level", "u_regs.dsp_up"]
reason = "request and acknowledge levels of the four-phase handshake and the reset state of each side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
reason = "held from the request until the acknowledge returns, and taken in clk_dsp only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "held from the acknowledge until the next request, and taken in clk_cfg only once the synchronized acknowledge is high"

# Register port bits that no register reads (Interface, sections Register
# port and Registers): addresses are byte addresses with bits 1:0 ignored,
# and the widest register, THRESHOLD, takes write data bits 16:0.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "byte addresses with bits 1:0 ignored, and no register wider than 17 bits (THRESHOLD); the port is 32 bits wide for the chip's register bus"
