{
  "top": "wlr_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "lnk_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mc_clk0", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk1", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk2", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk3", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk4", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk5", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk6", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mc_clk7", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lnk_rst_n", "active": "low", "sync": false},
    {"port": "mc_rst_n0", "active": "low", "sync": false},
    {"port": "mc_rst_n1", "active": "low", "sync": false},
    {"port": "mc_rst_n2", "active": "low", "sync": false},
    {"port": "mc_rst_n3", "active": "low", "sync": false},
    {"port": "mc_rst_n4", "active": "low", "sync": false},
    {"port": "mc_rst_n5", "active": "low", "sync": false},
    {"port": "mc_rst_n6", "active": "low", "sync": false},
    {"port": "mc_rst_n7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wlr_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/wlr_top/config.mk", "sdc": ["constraints/wlr_top/func.sdc"]},
  "goal": {"figure": "bench_link_cycles_per_8_records", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
