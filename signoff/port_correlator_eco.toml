# Sign-off of the partition after the ECO on failed DBRu reports, tested
# where it stands in the top's bench
include = "signoff/port_correlator.limits.toml"
name = "port_correlator_eco"
design = "signoff/designs/port_correlator_eco.json"

# The frozen partition that the ECO starts from. While the frozen layout is
# still being rebuilt, a run may name a copy (-D start=FOLDER).
[vars]
start = "build/port_correlator"

[files]
synth = "build/eco/synth.v"
def = "build/eco/port_correlator_eco.def"
gds = "build/eco/views/port_correlator.gds"

# Only new cells may be placed, in free sites. The clock tree and the
# partition's abstract stay as they were, so that the top needs no change.
[frozen]
start = "$start/11_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO may change at most 2% of the start's instances (468 of about
# 23,400). The share goes mostly to new gates, with a little for sizing
# the registers that now drive more loads and for legalizing.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "cells_removed"
max = 8

[[mode]]
name = "func"
sdc = ["constraints/port_correlator/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_correlator/shift.sdc"]

# Port budgets as for the frozen partition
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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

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
