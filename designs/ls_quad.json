{
  "top": "ls_quad",
  "files": [
    "rtl/ls_pkg.sv",
    "rtl/ls_clock_gate.sv",
    "rtl/ls_sram.sv",
    "rtl/ls_bank.sv",
    "rtl/ls_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ls_quad_tb",
    "files": [
      "tb/ls_quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 1,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed +verilator+rand+reset+2",
      "+test=reset +verilator+rand+reset+2",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=random +seed=3 +verilator+rand+reset+2",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ls_quad/func.sdc"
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
