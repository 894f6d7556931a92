{
  "top": "alsephina_mos",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_band.sv",
    "rtl/sram_line.sv",
    "rtl/sram_record.sv",
    "rtl/stream_skid.sv",
    "rtl/stream_fifo.sv",
    "rtl/pipe_control.sv",
    "rtl/pixel_delay.sv",
    "rtl/band_refill.sv",
    "rtl/band_fetch.sv",
    "rtl/prior_band.sv",
    "rtl/booth_partial_products.sv",
    "rtl/carry_save_tree.sv",
    "rtl/dot_product.sv",
    "rtl/reciprocal.sv",
    "rtl/projection.sv",
    "rtl/residual_test.sv",
    "rtl/priority_encoder.sv",
    "rtl/label_table.sv",
    "rtl/line_buffer.sv",
    "rtl/record_pipeline.sv",
    "rtl/descriptor_queue.sv",
    "rtl/labeling.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_response.sv",
    "rtl/ring_slave.sv",
    "rtl/config_regs.sv",
    "rtl/alsephina_mos.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "alsephina_mos_tb",
    "files": ["tb/alsephina_mos_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=exhaust",
      "+test=malformed",
      "+test=swap",
      "+test=band",
      "+test=bound,descriptor_stall",
      "+test=core_reset,restart",
      "+test=ring_reset",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mos_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
