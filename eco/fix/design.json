{
  "top": "nbe",
  "files": [
    "build/fix/src/rtl/nbe_pkg.sv",
    "build/fix/src/rtl/nbe_clock_gate.sv",
    "build/fix/src/rtl/nbe_reset_pipe.sv",
    "build/fix/src/rtl/nbe_sram_256x256.sv",
    "build/fix/src/rtl/nbe_sram_256x128.sv",
    "build/fix/src/rtl/nbe_sram_128x64.sv",
    "build/fix/src/rtl/nbe_booth_rows.sv",
    "build/fix/src/rtl/nbe_csa_tree.sv",
    "build/fix/src/rtl/nbe_square_rows.sv",
    "build/fix/src/rtl/nbe_lane.sv",
    "build/fix/src/rtl/nbe_inbound.sv",
    "build/fix/src/rtl/nbe_pair_sequencer.sv",
    "build/fix/src/rtl/nbe_cluster_buffer.sv",
    "build/fix/src/rtl/nbe_i_reducer.sv",
    "build/fix/src/rtl/nbe_j_scatter.sv",
    "build/fix/src/rtl/nbe.sv"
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
      "build/fix/src/tb/nbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/fix/cases",
      "+test=random +seed=1 +cases=build/fix/cases",
      "+test=random +seed=2 +gaps +backpressure +cases=build/fix/cases",
      "+test=stall +seed=3 +gaps +cases=build/fix/cases",
      "+test=drain +seed=4 +backpressure +cases=build/fix/cases",
      "+test=steps +seed=5 +cases=build/fix/cases",
      "+test=edges +seed=6 +cases=build/fix/cases",
      "+test=reset +seed=7 +cases=build/fix/cases",
      "+test=fifo_full +seed=8 +gaps +cases=build/fix/cases",
      "+test=discard +seed=13 +cases=build/fix/cases",
      "+test=discard +seed=14 +gaps +backpressure +cases=build/fix/cases",
      "+test=reset_drain +seed=15 +verilator+seed+1 +cases=build/fix/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/src/model/nbe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/respin/config.mk",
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
