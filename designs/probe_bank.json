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
  "bench": {
    "top": "probe_engine_tb",
    "files": [
      "rtl/pe_sync.sv",
      "rtl/pe_clock_gate.sv",
      "rtl/pe_regfile_64x64.sv",
      "rtl/batcher_allocate.sv",
      "rtl/batcher_control.sv",
      "rtl/batcher_directory.sv",
      "rtl/batcher_fetch_queue.sv",
      "rtl/batcher_hash.sv",
      "rtl/batcher_intake.sv",
      "rtl/batcher_prefix_compare.sv",
      "rtl/batcher_probe_buffer.sv",
      "rtl/batcher_window.sv",
      "rtl/probe_batcher.sv",
      "rtl/engine_beat_tracker.sv",
      "rtl/engine_clock_reset.sv",
      "rtl/engine_config.sv",
      "rtl/engine_counters.sv",
      "rtl/engine_dispatch.sv",
      "rtl/engine_fetch_buffer.sv",
      "rtl/engine_fill.sv",
      "rtl/engine_order_queue.sv",
      "rtl/engine_registers.sv",
      "rtl/engine_reorder_buffer.sv",
      "rtl/engine_retire.sv",
      "rtl/engine_return.sv",
      "rtl/engine_rob_slice.sv",
      "rtl/probe_engine.sv",
      "model/pe_model_pkg.sv",
      "tb/probe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fills",
      "+test=interleave",
      "+test=backlog",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=window",
      "+test=registers",
      "+test=drain",
      "+test=fetch_port"
    ]
  },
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
