{
  "top": "sqs",
  "files": [
    "rtl/sqs_pkg.sv",
    "rtl/sqs_sram_128x64.sv",
    "rtl/sqs_clock_gate.sv",
    "rtl/sqs_sync2.sv",
    "rtl/sqs_reset_sync.sv",
    "rtl/init_seq.sv",
    "rtl/db_ingress.sv",
    "rtl/cpl_ingress.sv",
    "rtl/ready_map.sv",
    "rtl/class_engine.sv",
    "rtl/bank_xbar.sv",
    "rtl/queue_bank.sv",
    "rtl/timing_wheel.sv",
    "rtl/grant_arb.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/sqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqs_tb",
    "files": [
      "tb/sqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fence,class",
      "+test=rate,rate_codes",
      "+test=malformed,share",
      "+test=backpressure +seed=2",
      "+test=apb +seed=3",
      "+test=reset_sweep,reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=review",
      "+test=mixed +seed=4",
      "+test=mixed +seed=2",
      "+test=mixed +seed=5",
      "+test=grants,charge_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sqs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sqs/settings.tcl",
    "sdc": [
      "constraints/sqs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_two_classes_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
