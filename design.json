{
  "top": "alc",
  "files": [
    "rtl/alc_pkg.sv",
    "rtl/alc_sync.sv",
    "rtl/alc_reset_sync.sv",
    "rtl/alc_clock_gate.sv",
    "rtl/alc_sram_2p_256x32.sv",
    "rtl/alc_sram_1p_256x48.sv",
    "rtl/alc_sram_1p_256x32.sv",
    "rtl/alc_cfg_port.sv",
    "rtl/alc_regs.sv",
    "rtl/alc_twiddle_rom.sv",
    "rtl/alc_cmul.sv",
    "rtl/alc_lane.sv",
    "rtl/alc_capture.sv",
    "rtl/alc_bin_update.sv",
    "rtl/alc_peak.sv",
    "rtl/alc_tap_out.sv",
    "rtl/alc_sequencer.sv",
    "rtl/alc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "alc_tb",
    "files": ["tb/alc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets +seed=1", "+test=resets +seed=2", "+test=reset_frame",
                 "+test=stream +seed=1", "+test=stream +seed=2", "+test=shadow", "+test=saturate",
                 "+test=stop", "+test=accumulate"]
  },
  "spec": "doc/interface.rst",
  "model": "model/alc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
