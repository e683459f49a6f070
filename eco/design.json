{
  "top": "mlb",
  "files": [
    "build/b/src/rtl/mlb_pkg.sv",
    "build/b/src/rtl/mlb_sync.sv",
    "build/b/src/rtl/mlb_clock_gate.sv",
    "build/b/src/rtl/mlb_ram_2p.sv",
    "build/b/src/rtl/mlb_ram_1p.sv",
    "build/b/src/rtl/mlb_sweep.sv",
    "build/b/src/rtl/mlb_sequencer_port.sv",
    "build/b/src/rtl/mlb_ingress.sv",
    "build/b/src/rtl/mlb_queue.sv",
    "build/b/src/rtl/mlb_expander.sv",
    "build/b/src/rtl/mlb_crossbar.sv",
    "build/b/src/rtl/mlb_return.sv",
    "build/b/src/rtl/mlb_reassembler.sv",
    "build/b/src/rtl/mlb_egress.sv",
    "build/b/src/rtl/mlb_regs_front.sv",
    "build/b/src/rtl/mlb_regs_core.sv",
    "build/b/src/rtl/mlb_regs.sv",
    "build/b/src/rtl/mlb.sv"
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
      "build/b/src/model/mlb_model.sv",
      "build/b/src/tb/mlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,sequencer",
      "+test=starvation",
      "+test=same_net,returns",
      "+test=window",
      "+test=overflow",
      "+test=registers,skip_write",
      "+test=one_port",
      "+test=core_reset,reg_reset",
      "+test=skip_starved",
      "+test=skip_threshold",
      "+test=skip_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b/src/model/mlb_model.sv",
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
