{
  "top": "fex_lane",
  "files": [
    "rtl/fex_clock_gate.sv",
    "rtl/fex_bypass.sv",
    "rtl/fex_execute.sv",
    "rtl/fex_regfile.sv",
    "rtl/fex_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fex_tb",
    "files": [
      "rtl/fex_sync.sv",
      "rtl/fex_reset_sync.sv",
      "rtl/fex_clock_mux.sv",
      "rtl/fex_decode_in.sv",
      "rtl/fex_scoreboard.sv",
      "rtl/fex_issue.sv",
      "rtl/fex_writeback_in.sv",
      "rtl/fex_sched_out.sv",
      "rtl/fex_apb.sv",
      "rtl/fex_core_control.sv",
      "rtl/fex_cluster.sv",
      "model/fex_model.sv",
      "tb/fex_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +ready=wait",
      "+test=random +seed=3 +span=6",
      "+test=dependences",
      "+test=stalls",
      "+test=lanes",
      "+test=resets",
      "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+5",
      "+test=flush",
      "+test=review",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fex_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fex_lane.cfg.tcl",
    "sdc": [
      "constraints/fex_lane.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
