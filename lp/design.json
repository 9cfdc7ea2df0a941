{
  "top": "nbe",
  "files": [
    "build/lp/src/rtl/nbe_pkg.sv",
    "build/lp/src/rtl/nbe_clock_gate.sv",
    "build/lp/src/rtl/nbe_reset_pipe.sv",
    "build/lp/src/rtl/nbe_sram_256x256.sv",
    "build/lp/src/rtl/nbe_sram_256x128.sv",
    "build/lp/src/rtl/nbe_sram_128x64.sv",
    "build/lp/src/rtl/nbe_booth_rows.sv",
    "build/lp/src/rtl/nbe_csa_tree.sv",
    "build/lp/src/rtl/nbe_square_rows.sv",
    "build/lp/src/rtl/nbe_lane.sv",
    "build/lp/src/rtl/nbe_inbound.sv",
    "build/lp/src/rtl/nbe_pair_sequencer.sv",
    "build/lp/src/rtl/nbe_cluster_buffer.sv",
    "build/lp/src/rtl/nbe_i_reducer.sv",
    "build/lp/src/rtl/nbe_j_scatter.sv",
    "build/lp/src/rtl/nbe.sv"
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
      "build/lp/src/tb/nbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lp/cases",
      "+test=random +seed=1 +cases=build/lp/cases",
      "+test=random +seed=2 +gaps +backpressure +cases=build/lp/cases",
      "+test=stall +seed=3 +gaps +cases=build/lp/cases",
      "+test=drain +seed=4 +backpressure +cases=build/lp/cases",
      "+test=steps +seed=5 +cases=build/lp/cases",
      "+test=edges +seed=6 +cases=build/lp/cases",
      "+test=reset +seed=7 +cases=build/lp/cases",
      "+test=fifo_full +seed=8 +gaps +cases=build/lp/cases",
      "+test=reset +seed=12 +gaps +backpressure +cases=build/lp/cases",
      "+test=fifo_full +seed=11 +backpressure +cases=build/lp/cases",
      "+test=edges +seed=10 +gaps +backpressure +cases=build/lp/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/nbe_model.py",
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
