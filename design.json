{
  "top": "ecr_chip",
  "files": [
    "rtl/ecr_sync.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_clock_mux.sv",
    "rtl/ecr_sram_bank.sv",
    "rtl/ecr_sram_dir.sv",
    "rtl/ecr_sram_fifo.sv",
    "rtl/ecr_clock_hub.sv",
    "rtl/ecr_test_control.sv",
    "rtl/ecr_ingress_write.sv",
    "rtl/ecr_ingress_read.sv",
    "rtl/ecr_ingress.sv",
    "rtl/ecr_merge.sv",
    "rtl/ecr_descrambler.sv",
    "rtl/ecr_compressor.sv",
    "rtl/ecr_bucket_bitmaps.sv",
    "rtl/ecr_bitmap_search.sv",
    "rtl/ecr_directory_pipeline.sv",
    "rtl/ecr_bank_channel.sv",
    "rtl/ecr_drain.sv",
    "rtl/ecr_sorter_queue.sv",
    "rtl/ecr_output_select.sv",
    "rtl/ecr_read_order.sv",
    "rtl/ecr_sorter.sv",
    "rtl/ecr_egress.sv",
    "rtl/ecr_spi.sv",
    "rtl/ecr_registers.sv",
    "rtl/ecr_mbist.sv",
    "rtl/ecr_mbist_pair.sv",
    "rtl/ecr_core.sv",
    "rtl/ecr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ing_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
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
    "top": "ecr_chip_tb",
    "files": [
      "tb/ecr_model_pkg.sv",
      "tb/ecr_check_pkg.sv",
      "tb/ecr_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_ingress",
      "+test=reset_core",
      "+test=reset_chip",
      "+test=buckets",
      "+test=conflict",
      "+test=drain_race",
      "+test=eop",
      "+test=backpressure",
      "+test=spi",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ecr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ecr_chip.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
