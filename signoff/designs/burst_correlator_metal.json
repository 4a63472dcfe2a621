{
  "top": "burst_correlator",
  "files": ["build/metal/src/rtl/common/*.sv", "build/metal/src/rtl/port/*.sv", "build/metal/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "burst_correlator_tb",
    "files": ["build/metal/src/model/burst_correlator_model_pkg.sv", "build/metal/src/tb/burst_correlator_tb_pkg.sv",
              "build/metal/src/tb/burst_correlator_tb.sv"],
    "inc": ["build/metal/src", "build/metal/src/tb"],
    "plusargs": ["+test=workload", "+test=window", "+test=frames", "+test=stall", "+test=long_alloc",
                 "+test=map", "+test=dbru", "+test=reset_core", "+test=reset_apb", "+test=random +seed=1", "+test=random +seed=2", "+test=depth"]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/burst_correlator_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "port_correlator"],
  "platform": "asap7",
  "flow": {"config": "eco/metal.mk", "sdc": ["constraints/burst_correlator/func.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
