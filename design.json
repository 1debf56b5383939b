{
  "top": "sterna_vsr",
  "files": [
    "rtl/vsr_reset_sync.sv",
    "rtl/vsr_clock_gate.sv",
    "rtl/vsr_sram_512x64.sv",
    "rtl/vsr_sine_table.sv",
    "rtl/vsr_reciprocal.sv",
    "rtl/vsr_plane_test.sv",
    "rtl/vsr_edge_cross.sv",
    "rtl/vsr_line_walker.sv",
    "rtl/vsr_lane_port.sv",
    "rtl/vsr_lane.sv",
    "rtl/vsr_bank.sv",
    "rtl/vsr_crossbar.sv",
    "rtl/vsr_streamer.sv",
    "rtl/vsr_distributor.sv",
    "rtl/vsr_window_ctrl.sv",
    "rtl/vsr_axil_regs.sv",
    "rtl/sterna_vsr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "lite_clk", "period_ns": 16.667, "target_ns": 16.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vsr_tb",
    "files": ["tb/vsr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=hotword",
      "+test=spread",
      "+test=windows",
      "+test=culled_tail",
      "+test=sweep",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsr_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "vsr_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sterna_vsr/config.mk", "sdc": ["constraints/sterna_vsr.func.sdc"]},
  "goal": {"figure": "window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
