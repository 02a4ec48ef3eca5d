{
  "top": "asd_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/row/*.sv",
    "rtl/fe/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.04,
      "target_ns": 1.04
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asd_tb",
    "files": [
      "tb/asd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=saturation",
      "+test=alias",
      "+test=rekey",
      "+test=records",
      "+test=rules",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=registers",
      "+test=warming"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/asd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "asd_row",
    "asd_fe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/asd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 1.04
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Complexity of computation in finite fields",
      "Karatsuba-Ofman multiplier over GF(3^m)"
    ]
  }
}
