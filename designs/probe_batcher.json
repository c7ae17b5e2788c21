{
  "top": "probe_batcher",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/probe_batcher/config.mk", "sdc": ["flow/probe_batcher/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["A 65nm Parallel Prefix High Speed Tree based 64-Bit Binary Comparator"]}
}
