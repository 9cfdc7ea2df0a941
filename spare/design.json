{
  "top": "nbe",
  "files": [
    "build/fast/src/rtl/nbe_pkg.sv",
    "build/fast/src/rtl/nbe_clock_gate.sv",
    "build/fast/src/rtl/nbe_reset_pipe.sv",
    "build/fast/src/rtl/nbe_sram_256x256.sv",
    "build/fast/src/rtl/nbe_sram_256x128.sv",
    "build/fast/src/rtl/nbe_sram_128x64.sv",
    "build/fast/src/rtl/nbe_booth_rows.sv",
    "build/fast/src/rtl/nbe_csa_tree.sv",
    "build/fast/src/rtl/nbe_square_rows.sv",
    "build/fast/src/rtl/nbe_lane.sv",
    "build/fast/src/rtl/nbe_inbound.sv",
    "build/fast/src/rtl/nbe_pair_sequencer.sv",
    "build/fast/src/rtl/nbe_cluster_buffer.sv",
    "build/fast/src/rtl/nbe_i_reducer.sv",
    "build/fast/src/rtl/nbe_j_scatter.sv",
    "build/fast/src/rtl/nbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fast/src/tb/nbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/fast/cases",
      "+test=random +seed=1 +cases=build/fast/cases",
      "+test=random +seed=2 +gaps +backpressure +cases=build/fast/cases",
      "+test=stall +seed=3 +gaps +cases=build/fast/cases",
      "+test=drain +seed=4 +backpressure +cases=build/fast/cases",
      "+test=steps +seed=5 +cases=build/fast/cases",
      "+test=edges +seed=6 +cases=build/fast/cases",
      "+test=reset +seed=7 +cases=build/fast/cases",
      "+test=fifo_full +seed=8 +gaps +cases=build/fast/cases",
      "+test=reset +seed=12 +gaps +backpressure +cases=build/fast/cases",
      "+test=fifo_full +seed=11 +backpressure +cases=build/fast/cases",
      "+test=edges +seed=10 +gaps +backpressure +cases=build/fast/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/src/model/nbe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare/config.mk",
    "sdc": [
      "constraints/fast/nbe_func.sdc"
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
