{
  "top": "gila_hdr",
  "files": [
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_sync.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_sram_2048x64.sv",
    "rtl/hdr_sram_1024x64.sv",
    "rtl/hdr_stream_in.sv",
    "rtl/hdr_orphan_geometry.sv",
    "rtl/hdr_issue_control.sv",
    "rtl/hdr_long_writer.sv",
    "rtl/hdr_delay_line.sv",
    "rtl/hdr_short_history.sv",
    "rtl/hdr_normalize.sv",
    "rtl/hdr_motion.sv",
    "rtl/hdr_noise_model.sv",
    "rtl/hdr_weight.sv",
    "rtl/hdr_blend.sv",
    "rtl/hdr_out_stage.sv",
    "rtl/hdr_apb_regs.sv",
    "rtl/hdr_frame_params.sv",
    "rtl/gila_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gila_hdr_tb",
    "files": ["tb/hdr_model_pkg.sv", "tb/gila_hdr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=stalls +seed=1 +period_ns=10.0",
      "+test=workload +seed=1 +period_ns=10.0",
      "+test=staggers +seed=1 +period_ns=10.0",
      "+test=resets +seed=1 +period_ns=10.0",
      "+test=commit +seed=1 +period_ns=10.0",
      "+test=framing +seed=1 +period_ns=10.0",
      "+test=edges +seed=1 +period_ns=10.0",
      "+test=bubble +seed=1 +period_ns=10.0",
      "+test=apb +seed=1 +period_ns=10.0",
      "+test=drain +seed=1 +period_ns=10.0",
      "+test=reset_edges +seed=1 +period_ns=10.0",
      "+test=reset_seen +seed=1 +period_ns=10.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hdr_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
