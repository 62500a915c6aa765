{
  "top": "fsc_slice",
  "files": ["rtl/common/*.sv", "rtl/bank/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "fsc_tb",
    "files": ["tb/fsc_ref_model.sv", "tb/fsc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=registers", "+test=order",
                 "+test=evict", "+test=aging", "+test=core_reset", "+test=ahb_reset",
                 "+test=sweep_core", "+test=sweep_both", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fsc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fsc_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/fsc_slice.sdc"]},
  "goal": {"figure": "bench_requests_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
