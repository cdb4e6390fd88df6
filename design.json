{
  "top": "ats_chip",
  "files": [
    "rtl/ats_sync.sv",
    "rtl/ats_reset_sync.sv",
    "rtl/ats_clock_gate.sv",
    "rtl/ats_clock_mux.sv",
    "rtl/ats_sram.sv",
    "rtl/ats_async_fifo.sv",
    "rtl/ats_result_xfer.sv",
    "rtl/ats_link_rx.sv",
    "rtl/ats_pat_tx.sv",
    "rtl/ats_link_tx.sv",
    "rtl/ats_spi.sv",
    "rtl/ats_spi_xfer.sv",
    "rtl/ats_regs.sv",
    "rtl/ats_param.sv",
    "rtl/ats_mbist.sv",
    "rtl/ats_rule_slot.sv",
    "rtl/ats_rules.sv",
    "rtl/ats_results.sv",
    "rtl/ats_sequencer.sv",
    "rtl/ats_cache_tags.sv",
    "rtl/ats_fill_ctrl.sv",
    "rtl/ats_stream.sv",
    "rtl/ats_core.sv",
    "rtl/ats_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_link",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_spi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ats_tb",
    "files": [
      "tb/ats_tb_pkg.sv",
      "tb/ats_spi_host.sv",
      "tb/ats_tester.sv",
      "tb/ats_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +window_from=0 +window_to=1375",
      "+test=retarget",
      "+test=loops",
      "+test=param",
      "+test=rules",
      "+test=spi",
      "+test=resets",
      "+test=evict",
      "+test=malformed +fill_gap_max=4",
      "+test=handler",
      "+test=bist",
      "+test=collide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ats_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_retarget_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}