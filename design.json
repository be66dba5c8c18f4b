{
  "top": "noise_mitigation",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_input.sv",
    "rtl/mains_tracker.sv",
    "rtl/template_lane.sv",
    "rtl/cancel_sum.sv",
    "rtl/capture_buffer.sv",
    "rtl/update_engine.sv",
    "rtl/whitener.sv",
    "rtl/config_ring.sv",
    "rtl/config_regs.sv",
    "rtl/noise_mitigation.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "noise_mitigation_tb",
    "files": ["model/nm_model_pkg.sv", "tb/noise_mitigation_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=gaps +seed=2",
      "+test=overlap +seed=3",
      "+test=overrun +seed=4",
      "+test=restart +seed=5",
      "+test=config +seed=6",
      "+test=ring_reset +seed=7",
      "+test=ring_reset +seed=9 +ring_offset=16.9",
      "+test=main_reset +seed=8",
      "+test=main_reset +seed=10 +ring_offset=20.0",
      "+test=workload +seed=1",
      "+test=wrap +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nm_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": 4096},
  "lineage": {"kind": "own", "documents": []}
}
