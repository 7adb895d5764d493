{
  "top": "outwash_blm",
  "files": [
    "rtl/blm_pkg.sv",
    "rtl/blm_sync.sv",
    "rtl/blm_reset_sync.sv",
    "rtl/blm_clock_gate.sv",
    "rtl/blm_clock_mux.sv",
    "rtl/blm_test_gate.sv",
    "rtl/blm_test_mux.sv",
    "rtl/blm_pad_in.sv",
    "rtl/blm_pad_out.sv",
    "rtl/blm_pad_vdd.sv",
    "rtl/blm_pad_vss.sv",
    "rtl/blm_pad_iovdd.sv",
    "rtl/blm_pad_iovss.sv",
    "rtl/blm_sram_1p512x32.sv",
    "rtl/blm_sram_1p512x64.sv",
    "rtl/blm_sram_2p256x32.sv",
    "rtl/blm_capture.sv",
    "rtl/blm_async_fifo.sv",
    "rtl/blm_slot_timer.sv",
    "rtl/blm_range_merge.sv",
    "rtl/blm_short_window.sv",
    "rtl/blm_long_window.sv",
    "rtl/blm_cascade.sv",
    "rtl/blm_threshold.sv",
    "rtl/blm_compare.sv",
    "rtl/blm_lane.sv",
    "rtl/blm_permit_or.sv",
    "rtl/blm_permit.sv",
    "rtl/blm_spi_slave.sv",
    "rtl/blm_regfile.sv",
    "rtl/blm_mbist_stage.sv",
    "rtl/blm_mbist.sv",
    "rtl/blm_core.sv",
    "rtl/outwash_blm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.316, "target_ns": 8.316},
    {"port": "fe_a_clk", "period_ns": 24.95, "target_ns": 24.95},
    {"port": "fe_b_clk", "period_ns": 24.95, "target_ns": 24.95},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "blm_tb",
    "files": ["tb/blm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=merge",
      "+test=thresholds",
      "+test=latency",
      "+test=link",
      "+test=reset",
      "+test=spi",
      "+test=bist",
      "+test=clear",
      "+test=bounds",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_slot", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
