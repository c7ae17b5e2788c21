{
  "top": "probe_engine",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "probe_batcher", "probe_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/probe_engine/config.mk", "sdc": ["flow/probe_engine/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
