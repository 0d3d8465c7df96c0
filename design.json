{
  "top": "beas_tg",
  "files": [
    "rtl/tg_sync.sv",
    "rtl/tg_reset_sync.sv",
    "rtl/tg_clock_gate.sv",
    "rtl/tg_clock_mux.sv",
    "rtl/tg_scan_mux.sv",
    "rtl/tg_pad_in.sv",
    "rtl/tg_pad_out16.sv",
    "rtl/tg_pad_out30.sv",
    "rtl/tg_pad_vdd.sv",
    "rtl/tg_pad_vss.sv",
    "rtl/tg_pad_iovdd.sv",
    "rtl/tg_pad_iovss.sv",
    "rtl/tg_sram_256x64.sv",
    "rtl/tg_sram_256x32.sv",
    "rtl/tg_sram_256x16.sv",
    "rtl/tg_clock_reset.sv",
    "rtl/tg_vector_rx.sv",
    "rtl/tg_vector_fifo.sv",
    "rtl/tg_prefetch.sv",
    "rtl/tg_set_tables.sv",
    "rtl/tg_cycle_acc.sv",
    "rtl/tg_edge_gen.sv",
    "rtl/tg_history_queue.sv",
    "rtl/tg_event_out.sv",
    "rtl/tg_channel.sv",
    "rtl/tg_spi.sv",
    "rtl/tg_regs.sv",
    "rtl/tg_mbist.sv",
    "rtl/tg_core.sv",
    "rtl/beas_tg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tclk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "bclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "beas_tg_tb",
    "files": [
      "model/tg_model_pkg.sv",
      "tb/beas_tg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=phases",
      "+test=resets",
      "+test=edges",
      "+test=limits",
      "+test=underrun",
      "+test=prefetch",
      "+test=tables",
      "+test=mbist",
      "+test=long_offsets",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/beas_tg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_rate_mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
