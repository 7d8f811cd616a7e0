{
  "top": "galjoen_rf",
  "files": [
    "build/eco/src/rtl/galjoen_pkg.sv",
    "build/eco/src/rtl/grf_sync.sv",
    "build/eco/src/rtl/grf_reset_bypass.sv",
    "build/eco/src/rtl/grf_reset_sync.sv",
    "build/eco/src/rtl/grf_clock_gate.sv",
    "build/eco/src/rtl/grf_sram_128x64.sv",
    "build/eco/src/rtl/grf_cache_array.sv",
    "build/eco/src/rtl/grf_operand_mux.sv",
    "build/eco/src/rtl/grf_load_second.sv",
    "build/eco/src/rtl/grf_slice.sv",
    "build/eco/src/rtl/grf_issue_skid.sv",
    "build/eco/src/rtl/grf_result_ctrl.sv",
    "build/eco/src/rtl/grf_load_ctrl.sv",
    "build/eco/src/rtl/grf_tag_unit.sv",
    "build/eco/src/rtl/grf_bypass_ctrl.sv",
    "build/eco/src/rtl/grf_counters.sv",
    "build/eco/src/rtl/grf_apb_regs.sv",
    "build/eco/src/rtl/galjoen_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.85,
      "target_ns": 0.85
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galjoen_rf_tb",
    "files": [
      "model/galjoen_model_pkg.sv",
      "tb/galjoen_rf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pipeline,slots",
      "+test=meetings",
      "+test=loads",
      "+test=load_rate,reader_wait",
      "+test=cases",
      "+test=apb,apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=reset_crossing",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/galjoen_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "grf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/galjoen_rf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conflict_free_issue_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
