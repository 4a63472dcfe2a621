{
  "top": "port_correlator",
  "files": ["build/metal/src/rtl/common/*.sv", "build/metal/src/rtl/port/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "burst_correlator_tb",
    "files": ["build/metal/src/rtl/top/*.sv", "build/metal/src/model/burst_correlator_model_pkg.sv",
              "build/metal/src/tb/burst_correlator_tb_pkg.sv", "build/metal/src/tb/burst_correlator_tb.sv"],
    "inc": ["build/metal/src", "build/metal/src/tb"],
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=window", "+test=frames", "+test=stall", "+test=long_alloc",
                 "+test=map", "+test=dbru", "+test=reset_core", "+test=reset_apb", "+test=random +seed=1", "+test=random +seed=2", "+test=depth"]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/burst_correlator_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "eco/metal.mk", "sdc": ["constraints/port_correlator/func.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
