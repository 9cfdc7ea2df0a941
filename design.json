{
  "top": "nbe",
  "files": [
    "rtl/nbe_pkg.sv",
    "rtl/nbe_clock_gate.sv",
    "rtl/nbe_reset_pipe.sv",
    "rtl/nbe_sram_256x256.sv",
    "rtl/nbe_sram_256x128.sv",
    "rtl/nbe_sram_128x64.sv",
    "rtl/nbe_booth_rows.sv",
    "rtl/nbe_csa_tree.sv",
    "rtl/nbe_square_rows.sv",
    "rtl/nbe_lane.sv",
    "rtl/nbe_inbound.sv",
    "rtl/nbe_pair_sequencer.sv",
    "rtl/nbe_cluster_buffer.sv",
    "rtl/nbe_i_reducer.sv",
    "rtl/nbe_j_scatter.sv",
    "rtl/nbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nbe_tb",
    "files": [
      "tb/nbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +gaps +backpressure",
      "+test=stall +seed=3 +gaps",
      "+test=drain +seed=4 +backpressure",
      "+test=steps +seed=5",
      "+test=edges +seed=6",
      "+test=reset +seed=7",
      "+test=fifo_full +seed=8 +gaps",
      "+test=reset +seed=12 +gaps +backpressure",
      "+test=fifo_full +seed=11 +backpressure",
      "+test=edges +seed=10 +gaps +backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nbe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
