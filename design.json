{
  "top": "kafue_corr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axil_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kafue_corr_tb",
    "files": [
      "tb/kafue_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=starve_first,ahead",
      "+test=starve_fill",
      "+test=starve_flow",
      "+test=clamp",
      "+test=edges",
      "+test=strip_change",
      "+test=coarsest",
      "+test=core_reset",
      "+test=axil_reset,done_edge",
      "+test=registers",
      "+test=small"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kafue_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kafue_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 28
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
