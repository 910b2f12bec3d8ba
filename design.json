{
  "top": "fex_cluster",
  "files": [
    "rtl/fex_sync.sv",
    "rtl/fex_reset_sync.sv",
    "rtl/fex_clock_mux.sv",
    "rtl/fex_clock_gate.sv",
    "rtl/fex_bypass.sv",
    "rtl/fex_execute.sv",
    "rtl/fex_regfile.sv",
    "rtl/fex_lane.sv",
    "rtl/fex_decode_in.sv",
    "rtl/fex_scoreboard.sv",
    "rtl/fex_issue.sv",
    "rtl/fex_writeback_in.sv",
    "rtl/fex_sched_out.sv",
    "rtl/fex_apb.sv",
    "rtl/fex_core_control.sv",
    "rtl/fex_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fex_tb",
    "files": [
      "model/fex_model.sv",
      "tb/fex_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +ready=wait",
      "+test=capture +seed=3 +span=6",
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
  "macros": [
    {
      "name": "fex_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fex_cluster.cfg.tcl",
    "sdc": [
      "constraints/fex_cluster.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
