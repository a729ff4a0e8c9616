{
  "top": "narva_prn",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.2987, "target_ns": 1.2987},
    {"port": "clk_axi", "period_ns": 2.5974, "target_ns": 2.5974}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "narva_prn_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flag_heavy",
      "+test=random",
      "+test=restore",
      "+test=walk",
      "+test=lists",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/prn_model.sv",
  "macros": ["fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/narva_prn.sdc", "constraints/environment.sdc"]},
  "goal": {"figure": "group_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
