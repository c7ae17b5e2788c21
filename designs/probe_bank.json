{
  "top": "probe_bank",
  "files": [
    "rtl/pe_ram_256x128.sv",
    "rtl/pe_regfile_128x64.sv",
    "rtl/bank_compare.sv",
    "rtl/bank_dispatch.sv",
    "rtl/bank_fill.sv",
    "rtl/bank_line_store.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_result.sv",
    "rtl/bank_tuple_compare.sv",
    "rtl/probe_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/probe_bank/config.mk",
    "sdc": [
      "flow/probe_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
