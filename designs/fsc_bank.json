{
  "top": "fsc_bank",
  "files": [
    "rtl/common/*.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fsc_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/fsc_ref_model.sv",
      "tb/fsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=order",
      "+test=evict",
      "+test=aging",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=sweep_core",
      "+test=sweep_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fsc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/fsc_bank.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
