# Sign-off of the partition, tested where it stands in the top's bench
include = "signoff/port_correlator.limits.toml"
design = "signoff/designs/port_correlator.json"

[files]
synth = "build/port_correlator/synth.v"
def = "build/port_correlator/11_finish.def"
gds = "build/port_correlator/views/port_correlator.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_correlator/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_correlator/shift.sdc"]

# Port budgets, first cut: 0.45 of the period on the top's side of every
# register path between the levels, and the subsystem budget plus the top's
# wire on the PHY lane and the pass-through (derived in the functional SDC)
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.396]

[[timing.port]]
name = "ds_in*"
modes = ["func"]
input_ns = [0.0, 0.453]

[[timing.port]]
name = "ds_out*"
modes = ["func"]
output_ns = [0.0, 0.396]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Scan shift: 4 ns of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A mid-size top buffer drives each input, and each output sees a top
# register pin and some 50 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The project's own models: the kit's fakeram ORs a write into the old word, and its
# fakeregfile has other ports than its LEF and Liberty
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# Every SRAM is counted at 2 mW, all active
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Map entry bits [63:59] are reserved and ignored
[[allow]]
what = "unread_input"
names = ["sched_entry[59]", "sched_entry[60]", "sched_entry[61]", "sched_entry[62]", "sched_entry[63]"]
reason = "the bandwidth map entry's reserved bits, which the partition ignores"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties the scan outputs low"

# Release 4.0 targets: power at the workload with the memory clock gates,
# counted as in release 3.0 (2 mW a memory for IR kept), and setup slack at
# SS of at least 2% of the period. Release 7.0 adds 4 mW to the power for
# the two memories more of the two-port state banks, at 2 mW each
[[goal]]
figure = "power_mw"
max = 22.0

[[goal]]
figure = "setup_slack_ns"
min = 0.019
