{
  "top": "asd_fe",
  "files": [
    "rtl/common/asd_clock_gate.sv",
    "rtl/fe/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.04,
      "target_ns": 1.04
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "asd_tb",
    "files": [
      "rtl/common/asd_reset_sync.sv",
      "rtl/common/asd_sync.sv",
      "rtl/common/asd_sram_128x64.sv",
      "rtl/row/*.sv",
      "rtl/top/*.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_fe"
  },
  "spec": "doc/specification.rst",
  "model": "model/asd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/asd_fe.func.sdc"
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
