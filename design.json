{
  "top": "scc",
  "files": [
    "rtl/scc.v",
    "rtl/scc_block_reader.v",
    "rtl/scc_clock_gate.v",
    "rtl/scc_clock_mux.v",
    "rtl/scc_clock_reset.v",
    "rtl/scc_collect.v",
    "rtl/scc_engine.v",
    "rtl/scc_histogram_counter.v",
    "rtl/scc_histogram_scan.v",
    "rtl/scc_input.v",
    "rtl/scc_label_map.v",
    "rtl/scc_labeler.v",
    "rtl/scc_output.v",
    "rtl/scc_output_pass.v",
    "rtl/scc_record_queue.v",
    "rtl/scc_regfile_64x64.v",
    "rtl/scc_region_find.v",
    "rtl/scc_region_table.v",
    "rtl/scc_regs.v",
    "rtl/scc_resolve.v",
    "rtl/scc_ring.v",
    "rtl/scc_sobel.v",
    "rtl/scc_sram_2048x39.v",
    "rtl/scc_sram_256x128.v",
    "rtl/scc_sram_256x64.v",
    "rtl/scc_sram_64x256.v",
    "rtl/scc_sync.v",
    "rtl/scc_vote.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
    "top": "scc_tb",
    "files": [
      "tb/scc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=regions",
      "+test=sparse",
      "+test=checkerboard",
      "+test=staircase",
      "+test=directed",
      "+test=core_reset",
      "+test=ring",
      "+test=ring_reset",
      "+test=resets +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/scc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scc_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_interval_norm",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
