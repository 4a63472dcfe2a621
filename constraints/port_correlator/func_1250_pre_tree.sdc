# Memory clock latencies of the 1.25 GHz partition before its clock tree.
# Synthesis and the layout stages read this file after the functional
# constraints. Sign-off and the hand-off read those alone, which time the
# memories on their propagated clocks.

# Each memory's clock gate hangs near the root of the tree and its memory
# on the gate's buffer, so that before the tree is built both run ahead of
# the registers' ideal clock: the gates by about 160 ps and the memories by
# about 75 ps at SS, as the tree of the other grade placed them (Plan,
# section Memory clock gates). Placement and its repair then see the gate
# enables, the memory inputs and the read paths as the tree will time them.
# Once the tree is built, its own arrivals stand, also where a session read
# these constraints before the tree.
set memory_gate_clocks [get_pins {*u_clock_gate.u_icg/CLK *u_write_gate.u_icg/CLK *u_read_gate.u_icg/CLK}]
set memory_clocks [get_pins {*u_ram/clk *u_ram/rclk *u_ram/wclk}]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -160 $memory_gate_clocks
  set_clock_latency -75 $memory_clocks
} else {
  unset_clock_latency $memory_gate_clocks
  unset_clock_latency $memory_clocks
}
