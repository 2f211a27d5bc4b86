{
  "top": "ternion",
  "files": [
    "rtl/ternion_pkg.sv",
    "rtl/adc_rx.sv",
    "rtl/bist_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/input_fifo.sv",
    "rtl/march_collar.sv",
    "rtl/noise_monitor.sv",
    "rtl/out_tx.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_ring.sv",
    "rtl/page_ctrl.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_target.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/ternion.sv",
    "rtl/ternion_core.sv",
    "rtl/weighting.sv",
    "rtl/xtalk_array.sv",
    "rtl/xtalk_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6923,
      "target_ns": 7.6923
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ternion_tb",
    "files": [
      "model/ternion_model.sv",
      "tb/pin_ratings_pkg.sv",
      "tb/pin_rating_check.sv",
      "tb/ternion_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sets64",
      "+test=swaps",
      "+test=resets_spi",
      "+test=resets_data",
      "+test=bist",
      "+test=monitor",
      "+test=spi",
      "+test=strobes",
      "+test=test_mode",
      "+test=bist_fault +sram_fault=u_tmpl_a +sram_fault_address=300 +sram_fault_bit=5 +sram_fault_value=0",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ternion_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ternion/setup.tcl",
    "sdc": [
      "constraints/ternion_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
