{
  "top": "alc",
  "files": [
    "build/eco1/src/rtl/alc_pkg.sv",
    "build/eco1/src/rtl/alc_sync.sv",
    "build/eco1/src/rtl/alc_reset_sync.sv",
    "build/eco1/src/rtl/alc_clock_gate.sv",
    "build/eco1/src/rtl/alc_sram_2p_256x32.sv",
    "build/eco1/src/rtl/alc_sram_1p_256x48.sv",
    "build/eco1/src/rtl/alc_sram_1p_256x32.sv",
    "build/eco1/src/rtl/alc_cfg_port.sv",
    "build/eco1/src/rtl/alc_regs.sv",
    "build/eco1/src/rtl/alc_twiddle_rom.sv",
    "build/eco1/src/rtl/alc_cmul.sv",
    "build/eco1/src/rtl/alc_lane.sv",
    "build/eco1/src/rtl/alc_capture.sv",
    "build/eco1/src/rtl/alc_bin_update.sv",
    "build/eco1/src/rtl/alc_peak.sv",
    "build/eco1/src/rtl/alc_tap_out.sv",
    "build/eco1/src/rtl/alc_sequencer.sv",
    "build/eco1/src/rtl/alc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alc_tb",
    "files": [
      "build/eco1/src/tb/alc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_frame",
      "+test=stream +seed=1",
      "+test=stream +seed=2",
      "+test=shadow",
      "+test=saturate",
      "+test=stop",
      "+test=accumulate",
      "+test=acc_sat",
      "+test=acc_sat_bins"
    ]
  },
  "spec": "build/eco1/src/doc/interface.rst",
  "model": "build/eco1/src/model/alc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}