{
  "top": "blm",
  "files": [
    "rtl/blm_pkg.sv",
    "rtl/blm_sync.sv",
    "rtl/blm_reset_sync.sv",
    "rtl/blm_reset_sync_ring.sv",
    "rtl/blm_clock_gate.sv",
    "rtl/blm_sram_list.sv",
    "rtl/blm_sram_bank.sv",
    "rtl/blm_job_intake.sv",
    "rtl/blm_fetch.sv",
    "rtl/blm_stream_decoder.sv",
    "rtl/blm_stream_buffer.sv",
    "rtl/blm_merge_node.sv",
    "rtl/blm_merge_tree.sv",
    "rtl/blm_round_robin.sv",
    "rtl/blm_onehot_encode.sv",
    "rtl/blm_vcache_tags.sv",
    "rtl/blm_lookahead_queue.sv",
    "rtl/blm_bank_crossbar.sv",
    "rtl/blm_primitive_assembly.sv",
    "rtl/blm_ring_node.sv",
    "rtl/blm_core_control.sv",
    "rtl/blm_clock_control.sv",
    "rtl/blm.sv"
  ],
  "inc": [],
  "defines": [
    "BLM_VCACHE_TAGS=32"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blm_tb",
    "files": [
      "build/t32/tb/blm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/t32/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=config",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=sweep +reset=core",
      "+test=sweep +reset=ring",
      "+test=sweep +reset=both",
      "+test=cache"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/blm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_prims_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
