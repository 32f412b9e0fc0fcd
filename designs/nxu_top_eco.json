{
  "top": "nxu_top",
  "files": [
    "build/eco/src/rtl/nxu_pkg.sv",
    "build/eco/src/rtl/lib/*.sv",
    "build/eco/src/rtl/bank/*.sv",
    "build/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nxu_tb",
    "files": [
      "build/eco/src/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=freeze,skew,abort_words +seed=2",
      "+test=start_stale,access,cluster,resets +seed=6",
      "+test=reset_phases +seed=9",
      "+test=invalid,invalid_edges +seed=3",
      "+test=hreset_data_phase,xreset_in_flight,cluster_reset_load,cluster_reset_value_write +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/nxu_model.sv",
  "macros": [
    "nxu_bank",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nxu_top.tcl",
    "sdc": [
      "constraints/nxu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_bits_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
