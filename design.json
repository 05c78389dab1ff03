{
  "top": "txsch",
  "files": [
    "rtl/txsch_sync.sv",
    "rtl/txsch_clock_gate.sv",
    "rtl/txsch_ram_ctx.sv",
    "rtl/txsch_ram_snap.sv",
    "rtl/txsch_ready_set.sv",
    "rtl/txsch_shaper.sv",
    "rtl/txsch_regs.sv",
    "rtl/txsch_reg_port.sv",
    "rtl/txsch_doorbell.sv",
    "rtl/txsch_ctx_banks.sv",
    "rtl/txsch_issue.sv",
    "rtl/txsch_window.sv",
    "rtl/txsch_commit.sv",
    "rtl/txsch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.164,
      "target_ns": 1.164
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "txsch_tb",
    "files": [
      "sim/fakeregfile_128x64.v",
      "sim/fakeregfile_64x64.v",
      "tb/txsch_model.sv",
      "tb/txsch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=squash",
      "+test=shaping",
      "+test=directed",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=wake",
      "+test=levels",
      "+test=handshakes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/txsch_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/txsch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_selections_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}