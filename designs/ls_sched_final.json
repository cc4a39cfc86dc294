{
  "top": "ls_sched",
  "files": [
    "rtl/ls_pkg.sv",
    "rtl/ls_clock_gate.sv",
    "rtl/ls_age.sv",
    "final/rtl/ls_rdq.sv",
    "final/rtl/ls_wrq.sv",
    "rtl/ls_scoreboard.sv",
    "final/rtl/ls_arbiter.sv",
    "final/rtl/ls_rsp.sv",
    "final/rtl/ls_sched.sv"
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
    "top": "ukiah_ls_tb",
    "files": [
      "rtl/ls_sync.sv",
      "rtl/ls_sram.sv",
      "rtl/ls_bank.sv",
      "rtl/ls_quad.sv",
      "rtl/ls_axil_clock.sv",
      "rtl/ls_reset.sv",
      "rtl/ls_spine.sv",
      "rtl/ls_counters.sv",
      "rtl/ls_axil_regs.sv",
      "rtl/ukiah_ls.sv",
      "tb/ls_tb_pkg.sv",
      "tb/ukiah_ls_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/ordering_table.hex",
      "tests/cases/ordering_checker.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_sched",
    "plusargs": [
      "+test=workload +final",
      "+test=ordering +verilator+rand+reset+2 +final",
      "+test=random +seed=1 +final",
      "+test=random +seed=2 +verilator+rand+reset+2 +final",
      "+test=registers +verilator+rand+reset+2 +final",
      "+test=core_reset +verilator+rand+reset+2 +final",
      "+test=axi_reset +verilator+rand+reset+2 +final",
      "+test=reset_min_core +verilator+rand+reset+2 +final",
      "+test=reset_min_axi +verilator+rand+reset+2 +final",
      "+test=reset_min_both +verilator+rand+reset+2 +final",
      "+test=reset_transfer +verilator+rand+reset+2 +final",
      "+test=forwarding +final +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ls_sched/func.sdc"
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
