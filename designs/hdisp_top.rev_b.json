{
  "top": "hdisp_top",
  "files": [
    "build/rev_b/rtl/hdisp_pkg.sv",
    "build/rev_b/rtl/hdisp_parser_pkg.sv",
    "build/rev_b/rtl/hdisp_clock_gate.sv",
    "build/rev_b/rtl/hdisp_merge.sv",
    "build/rev_b/rtl/hdisp_parser_walker.sv",
    "build/rev_b/rtl/hdisp_parser.sv",
    "build/rev_b/rtl/hdisp_sync.sv",
    "build/rev_b/rtl/hdisp_reset_sync.sv",
    "build/rev_b/rtl/hdisp_ring_node.sv",
    "build/rev_b/rtl/hdisp_skid.sv",
    "build/rev_b/rtl/hdisp_slice_first_free.sv",
    "build/rev_b/rtl/hdisp_slice_alloc.sv",
    "build/rev_b/rtl/hdisp_slice_class_table.sv",
    "build/rev_b/rtl/hdisp_slice_credit.sv",
    "build/rev_b/rtl/hdisp_slice_crossbar.sv",
    "build/rev_b/rtl/hdisp_slice_input.sv",
    "build/rev_b/rtl/hdisp_slice_read_link.sv",
    "build/rev_b/rtl/hdisp_slice_read_queue.sv",
    "build/rev_b/rtl/hdisp_slice_regs.sv",
    "build/rev_b/rtl/hdisp_slice_reset.sv",
    "build/rev_b/rtl/hdisp_slice_scoreboard.sv",
    "build/rev_b/rtl/hdisp_slice_writeback.sv",
    "build/rev_b/rtl/hdisp_sram_64x64.sv",
    "build/rev_b/rtl/hdisp_slice.sv",
    "build/rev_b/rtl/hdisp_top_regs.sv",
    "build/rev_b/rtl/hdisp_top_recirc_buffer.sv",
    "build/rev_b/rtl/hdisp_top_skid.sv",
    "build/rev_b/rtl/hdisp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "hdisp_tb",
    "files": [
      "build/rev_b/tb/hdisp_model_pkg.sv",
      "build/rev_b/tb/hdisp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=latency",
      "+test=bank_collision",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_ring_access",
      "+test=protocol",
      "+test=reserve",
      "+test=recirc_rate,recirc_stall,recirc_reset,recirc_release,run_drain,hop_meet,mixed +seed=2",
      "+test=fill +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev_b/tb/hdisp_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "sim/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "hdisp_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/hdisp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
