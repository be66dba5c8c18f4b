{
  "top": "noise_mitigation",
  "files": [
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_1024x64.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_bits.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_input.sv",
    "build/eco/src/rtl/mains_tracker.sv",
    "build/eco/src/rtl/template_lane.sv",
    "build/eco/src/rtl/cancel_sum.sv",
    "build/eco/src/rtl/capture_buffer.sv",
    "build/eco/src/rtl/update_engine.sv",
    "build/eco/src/rtl/whitener.sv",
    "build/eco/src/rtl/config_ring.sv",
    "build/eco/src/rtl/config_regs.sv",
    "build/eco/src/rtl/noise_mitigation.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noise_mitigation_tb",
    "files": [
      "build/eco/src/model/nm_model_pkg.sv",
      "build/eco/src/tb/noise_mitigation_tb.sv"
    ],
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
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/nm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
