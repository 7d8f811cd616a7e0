{
  "top": "grf_slice",
  "files": [
    "build/eco/src/rtl/galjoen_pkg.sv",
    "build/eco/src/rtl/grf_clock_gate.sv",
    "build/eco/src/rtl/grf_sram_128x64.sv",
    "build/eco/src/rtl/grf_cache_array.sv",
    "build/eco/src/rtl/grf_operand_mux.sv",
    "build/eco/src/rtl/grf_load_second.sv",
    "build/eco/src/rtl/grf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.85,
      "target_ns": 0.85
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grf_slice_tb",
    "files": [
      "tb/grf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grf_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
