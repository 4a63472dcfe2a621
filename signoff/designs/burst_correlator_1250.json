{
  "top": "burst_correlator",
  "files": [
    "build/grade_1250/src/rtl/common/*.sv",
    "build/grade_1250/src/rtl/port/*.sv",
    "build/grade_1250/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "burst_correlator_tb",
    "files": [
      "build/grade_1250/src/model/burst_correlator_model_pkg.sv",
      "build/grade_1250/src/tb/burst_correlator_tb_pkg.sv",
      "build/grade_1250/src/tb/burst_correlator_tb.sv"
    ],
    "inc": [
      "build/grade_1250/src",
      "build/grade_1250/src/tb"
    ],
    "plusargs": [
      "+test=workload +period_ns=0.800",
      "+test=window +period_ns=0.800",
      "+test=frames +period_ns=0.800",
      "+test=stall +period_ns=0.800",
      "+test=long_alloc +period_ns=0.800",
      "+test=map +period_ns=0.800",
      "+test=dbru +period_ns=0.800",
      "+test=reset_core +period_ns=0.800",
      "+test=reset_apb +period_ns=0.800",
      "+test=random +seed=1 +period_ns=0.800",
      "+test=random +seed=2 +period_ns=0.800",
      "+test=depth +period_ns=0.800"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade_1250/src/model/burst_correlator_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "port_correlator"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/burst_correlator/func_1250.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
