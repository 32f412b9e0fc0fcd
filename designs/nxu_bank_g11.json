{
  "top": "nxu_bank",
  "files": [
    "build/g11/src/rtl/nxu_pkg.sv",
    "build/g11/src/rtl/lib/*.sv",
    "build/g11/src/rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nxu_tb",
    "files": [
      "build/g11/src/rtl/top/*.sv",
      "build/g11/src/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
  "model": "build/g11/src/tb/nxu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nxu_bank_g11.tcl",
    "sdc": [
      "constraints/nxu_bank_g11.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
