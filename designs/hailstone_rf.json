{
  "top": "hailstone_rf",
  "files": [
    "rtl/hrf_clock_gate.sv",
    "rtl/hrf_sram_256x128.sv",
    "rtl/hrf_quad_slot.sv",
    "rtl/hrf_quad_entry.sv",
    "rtl/hrf_quad_wbuf.sv",
    "rtl/hrf_quad_arbiter.sv",
    "rtl/hrf_quad_collect.sv",
    "rtl/hrf_quad_issue.sv",
    "rtl/hrf_quad_banks.sv",
    "rtl/hrf_quad.sv",
    "rtl/hrf_sync.sv",
    "rtl/hrf_clock_mux.sv",
    "rtl/hrf_sram_128x64_2p.sv",
    "rtl/hrf_top_reset.sv",
    "rtl/hrf_top_gated_register.sv",
    "rtl/hrf_top_input_buffer.sv",
    "rtl/hrf_top_staging_queue.sv",
    "rtl/hrf_top_credits.sv",
    "rtl/hrf_top_return_pipeline.sv",
    "rtl/hrf_top_load_return.sv",
    "rtl/hrf_fill_station.sv",
    "rtl/hrf_mbist_controller.sv",
    "rtl/hrf_ring_forward.sv",
    "rtl/hrf_ring_command.sv",
    "rtl/hrf_ring_request.sv",
    "rtl/hrf_ring_publish.sv",
    "rtl/hrf_ring_node.sv",
    "rtl/hailstone_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hailstone_rf_tb",
    "files": [
      "tb/hrf_fault_pkg.sv",
      "tb/hrf_ref_pkg.sv",
      "tb/hailstone_rf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=latency",
      "+test=random",
      "+test=hazard",
      "+test=returns",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_sweep",
      "+test=bist",
      "+test=bist_traffic",
      "+test=bist_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hrf_ref_pkg.sv",
  "macros": [
    "hrf_quad",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hailstone_rf.tcl",
    "sdc": [
      "constraints/hailstone_rf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
