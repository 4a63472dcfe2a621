# Sign-off of the top level, with the eight partitions as hardened blocks
include = "signoff/burst_correlator.limits.toml"
design = "signoff/designs/burst_correlator.json"
patience = 2

[files]
synth = "build/burst_correlator/synth.v"
def = "build/burst_correlator/11_finish.def"
gds = "build/burst_correlator/burst_correlator.gds"

[[mode]]
name = "func"
sdc = ["constraints/burst_correlator/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burst_correlator/shift.sdc"]

# bwmap_ready goes back to the DBA engine across the die and takes the
# engine's output budget
[[timing.port]]
name = "bwmap_ready*"
modes = ["func"]
output_ns = [0.0, 0.518]

# Scan ports at functional speed, 0.45 of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Scan shift: 4 ns of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outputs see 10 fF, the wire towards blocks across the die
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "port_correlator"
lef = "build/port_correlator/views/port_correlator.lef"
gds = "build/port_correlator/views/port_correlator.gds"
lib = { slow = "build/port_correlator/views/port_correlator_ss.lib", typical = "build/port_correlator/views/port_correlator_tt.lib", fast = "build/port_correlator/views/port_correlator_ff.lib" }

# Our own models: the kit's fakeram ORs a write into the old word, and its
# fakeregfile has other ports than its LEF and Liberty
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# The SRAMs are inside the partitions, whose own runs give their power.
# Each rail is fed from bumps on a 50 um pitch, one on every M9 strap of the
# rail at y = 25, 75 and 125 um.
[power]
sources.VDD = [["M9", 15.36, 25.0], ["M9", 15.36, 75.0], ["M9", 15.36, 125.0], ["M9", 65.36, 25.0], ["M9", 65.36, 75.0], ["M9", 65.36, 125.0], ["M9", 115.36, 25.0], ["M9", 115.36, 75.0], ["M9", 115.36, 125.0], ["M9", 165.36, 25.0], ["M9", 165.36, 75.0], ["M9", 165.36, 125.0], ["M9", 215.36, 25.0], ["M9", 215.36, 75.0], ["M9", 215.36, 125.0], ["M9", 265.36, 25.0], ["M9", 265.36, 75.0], ["M9", 265.36, 125.0], ["M9", 315.36, 25.0], ["M9", 315.36, 75.0], ["M9", 315.36, 125.0], ["M9", 365.36, 25.0], ["M9", 365.36, 75.0], ["M9", 365.36, 125.0], ["M9", 415.36, 25.0], ["M9", 415.36, 75.0], ["M9", 415.36, 125.0], ["M9", 465.36, 25.0], ["M9", 465.36, 75.0], ["M9", 465.36, 125.0], ["M9", 515.36, 25.0], ["M9", 515.36, 75.0], ["M9", 515.36, 125.0], ["M9", 565.36, 25.0], ["M9", 565.36, 75.0], ["M9", 565.36, 125.0], ["M9", 615.36, 25.0], ["M9", 615.36, 75.0], ["M9", 615.36, 125.0], ["M9", 665.36, 25.0], ["M9", 665.36, 75.0], ["M9", 665.36, 125.0], ["M9", 715.36, 25.0], ["M9", 715.36, 75.0], ["M9", 715.36, 125.0], ["M9", 765.36, 25.0], ["M9", 765.36, 75.0], ["M9", 765.36, 125.0]]
sources.VSS = [["M9", 12.16, 25.0], ["M9", 12.16, 75.0], ["M9", 12.16, 125.0], ["M9", 62.16, 25.0], ["M9", 62.16, 75.0], ["M9", 62.16, 125.0], ["M9", 112.16, 25.0], ["M9", 112.16, 75.0], ["M9", 112.16, 125.0], ["M9", 162.16, 25.0], ["M9", 162.16, 75.0], ["M9", 162.16, 125.0], ["M9", 212.16, 25.0], ["M9", 212.16, 75.0], ["M9", 212.16, 125.0], ["M9", 262.16, 25.0], ["M9", 262.16, 75.0], ["M9", 262.16, 125.0], ["M9", 312.16, 25.0], ["M9", 312.16, 75.0], ["M9", 312.16, 125.0], ["M9", 362.16, 25.0], ["M9", 362.16, 75.0], ["M9", 362.16, 125.0], ["M9", 412.16, 25.0], ["M9", 412.16, 75.0], ["M9", 412.16, 125.0], ["M9", 462.16, 25.0], ["M9", 462.16, 75.0], ["M9", 462.16, 125.0], ["M9", 512.16, 25.0], ["M9", 512.16, 75.0], ["M9", 512.16, 125.0], ["M9", 562.16, 25.0], ["M9", 562.16, 75.0], ["M9", 562.16, 125.0], ["M9", 612.16, 25.0], ["M9", 612.16, 75.0], ["M9", 612.16, 125.0], ["M9", 662.16, 25.0], ["M9", 662.16, 75.0], ["M9", 662.16, 125.0], ["M9", 712.16, 25.0], ["M9", 712.16, 75.0], ["M9", 712.16, 125.0], ["M9", 762.16, 25.0], ["M9", 762.16, 75.0], ["M9", 762.16, 125.0]]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both are asserted asynchronously at the pins and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode makes the reset synchronizers transparent, so the tester drives the resets straight"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties the scan outputs low"

# No register has a field above bit 15, and unused bits ignore writes
[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "write data bits 31 to 16, which no register holds"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_core_regs.acknowledge"]
reason = "the request and acknowledge of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_request.q", "u_apb_core_regs.response_rdata"]
reason = "the access fields and the read data are held while the request or acknowledge is up, and are taken only after its synchronizer"
