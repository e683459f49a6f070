{
  "top": "mlb",
  "files": [
    "rtl/mlb_pkg.sv",
    "rtl/mlb_sync.sv",
    "rtl/mlb_clock_gate.sv",
    "rtl/mlb_ram_2p.sv",
    "rtl/mlb_ram_1p.sv",
    "rtl/mlb_sweep.sv",
    "rtl/mlb_sequencer_port.sv",
    "rtl/mlb_ingress.sv",
    "rtl/mlb_queue.sv",
    "rtl/mlb_expander.sv",
    "rtl/mlb_crossbar.sv",
    "rtl/mlb_return.sv",
    "rtl/mlb_reassembler.sv",
    "rtl/mlb_egress.sv",
    "rtl/mlb_regs_front.sv",
    "rtl/mlb_regs_core.sv",
    "rtl/mlb_regs.sv",
    "rtl/mlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlb_tb",
    "files": [
      "model/mlb_model.sv",
      "tb/mlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=starvation",
      "+test=same_net",
      "+test=window",
      "+test=overflow",
      "+test=registers",
      "+test=one_port",
      "+test=returns",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=sequencer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mlb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
