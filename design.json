{
  "top": "alloa_rtt",
  "files": [
    "rtl/alloa_pkg.sv",
    "rtl/alloa_axi.sv",
    "rtl/alloa_broadcast.sv",
    "rtl/alloa_commit.sv",
    "rtl/alloa_counters.sv",
    "rtl/alloa_groups.sv",
    "rtl/alloa_hit_output.sv",
    "rtl/alloa_hit_table.sv",
    "rtl/alloa_leaf_buffer.sv",
    "rtl/alloa_leaf_input.sv",
    "rtl/alloa_leaf_reader.sv",
    "rtl/alloa_ray_buffer.sv",
    "rtl/alloa_ray_input.sv",
    "rtl/alloa_ray_loader.sv",
    "rtl/alloa_reset.sv",
    "rtl/alloa_result_arbiter.sv",
    "rtl/alloa_result_input.sv",
    "rtl/alloa_results.sv",
    "rtl/alloa_retire.sv",
    "rtl/alloa_rtt.sv",
    "rtl/alloa_stream.sv",
    "rtl/rtt_clock_gate.sv",
    "rtl/rtt_end_fifo.sv",
    "rtl/rtt_exact.sv",
    "rtl/rtt_exact_booth.sv",
    "rtl/rtt_exact_divide.sv",
    "rtl/rtt_exact_recode.sv",
    "rtl/rtt_ray_registers.sv",
    "rtl/rtt_regfile_128x64.sv",
    "rtl/rtt_replay_queue.sv",
    "rtl/rtt_sram7_256x32.sv",
    "rtl/rtt_sram_256x128.sv",
    "rtl/rtt_sram_256x64.sv",
    "rtl/rtt_tester.sv",
    "rtl/rtt_tester_booth_encode.sv",
    "rtl/rtt_tester_compressor.sv",
    "rtl/rtt_tester_multiply.sv",
    "rtl/rtt_tile.sv",
    "rtl/rtt_tile_results.sv",
    "rtl/rtt_tile_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "axi_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alloa_tb",
    "files": [
      "tb/alloa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=workload",
      "+test=replay",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=review",
      "+test=models",
      "+test=bounds",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alloa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rtt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/alloa_rtt.tcl",
    "sdc": [
      "sdc/alloa_rtt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
