{
  "top": "quillback_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/cic_decimator.sv",
    "rtl/halfband_decimator.sv",
    "rtl/timing_nco.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/carrier_nco.sv",
    "rtl/derotator.sv",
    "rtl/lane_datapath.sv",
    "rtl/loop_filter.sv",
    "rtl/lane_input.sv",
    "rtl/burst_scheduler.sv",
    "rtl/context_engine.sv",
    "rtl/lane_output.sv",
    "rtl/dfe_lane.sv",
    "rtl/settings_bridge.sv",
    "rtl/ahb_regs.sv",
    "rtl/quillback_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 7.293, "target_ns": 7.293},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "quillback_dfe_tb",
    "files": ["tb/quillback_dfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_hclk",
      "+test=repeat",
      "+test=alternate",
      "+test=settings_in_reset",
      "+test=byte_lanes",
      "+test=reset_writeback",
      "+test=lock_status",
      "+test=disabled_channels",
      "+test=back_to_back",
      "+test=short_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
