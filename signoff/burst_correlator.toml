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
# rail at y = 25, 75 and 125 um. A bump's pad covers about 16 um of its
# strap, so each bump feeds four points 4 um apart along it.
[power]
sources.VDD = [["M9", 15.36, 19.0], ["M9", 15.36, 23.0], ["M9", 15.36, 27.0], ["M9", 15.36, 31.0], ["M9", 15.36, 69.0], ["M9", 15.36, 73.0], ["M9", 15.36, 77.0], ["M9", 15.36, 81.0], ["M9", 15.36, 119.0], ["M9", 15.36, 123.0], ["M9", 15.36, 127.0], ["M9", 15.36, 131.0], ["M9", 65.36, 19.0], ["M9", 65.36, 23.0], ["M9", 65.36, 27.0], ["M9", 65.36, 31.0], ["M9", 65.36, 69.0], ["M9", 65.36, 73.0], ["M9", 65.36, 77.0], ["M9", 65.36, 81.0], ["M9", 65.36, 119.0], ["M9", 65.36, 123.0], ["M9", 65.36, 127.0], ["M9", 65.36, 131.0], ["M9", 115.36, 19.0], ["M9", 115.36, 23.0], ["M9", 115.36, 27.0], ["M9", 115.36, 31.0], ["M9", 115.36, 69.0], ["M9", 115.36, 73.0], ["M9", 115.36, 77.0], ["M9", 115.36, 81.0], ["M9", 115.36, 119.0], ["M9", 115.36, 123.0], ["M9", 115.36, 127.0], ["M9", 115.36, 131.0], ["M9", 165.36, 19.0], ["M9", 165.36, 23.0], ["M9", 165.36, 27.0], ["M9", 165.36, 31.0], ["M9", 165.36, 69.0], ["M9", 165.36, 73.0], ["M9", 165.36, 77.0], ["M9", 165.36, 81.0], ["M9", 165.36, 119.0], ["M9", 165.36, 123.0], ["M9", 165.36, 127.0], ["M9", 165.36, 131.0], ["M9", 215.36, 19.0], ["M9", 215.36, 23.0], ["M9", 215.36, 27.0], ["M9", 215.36, 31.0], ["M9", 215.36, 69.0], ["M9", 215.36, 73.0], ["M9", 215.36, 77.0], ["M9", 215.36, 81.0], ["M9", 215.36, 119.0], ["M9", 215.36, 123.0], ["M9", 215.36, 127.0], ["M9", 215.36, 131.0], ["M9", 265.36, 19.0], ["M9", 265.36, 23.0], ["M9", 265.36, 27.0], ["M9", 265.36, 31.0], ["M9", 265.36, 69.0], ["M9", 265.36, 73.0], ["M9", 265.36, 77.0], ["M9", 265.36, 81.0], ["M9", 265.36, 119.0], ["M9", 265.36, 123.0], ["M9", 265.36, 127.0], ["M9", 265.36, 131.0], ["M9", 315.36, 19.0], ["M9", 315.36, 23.0], ["M9", 315.36, 27.0], ["M9", 315.36, 31.0], ["M9", 315.36, 69.0], ["M9", 315.36, 73.0], ["M9", 315.36, 77.0], ["M9", 315.36, 81.0], ["M9", 315.36, 119.0], ["M9", 315.36, 123.0], ["M9", 315.36, 127.0], ["M9", 315.36, 131.0], ["M9", 365.36, 19.0], ["M9", 365.36, 23.0], ["M9", 365.36, 27.0], ["M9", 365.36, 31.0], ["M9", 365.36, 69.0], ["M9", 365.36, 73.0], ["M9", 365.36, 77.0], ["M9", 365.36, 81.0], ["M9", 365.36, 119.0], ["M9", 365.36, 123.0], ["M9", 365.36, 127.0], ["M9", 365.36, 131.0], ["M9", 415.36, 19.0], ["M9", 415.36, 23.0], ["M9", 415.36, 27.0], ["M9", 415.36, 31.0], ["M9", 415.36, 69.0], ["M9", 415.36, 73.0], ["M9", 415.36, 77.0], ["M9", 415.36, 81.0], ["M9", 415.36, 119.0], ["M9", 415.36, 123.0], ["M9", 415.36, 127.0], ["M9", 415.36, 131.0], ["M9", 465.36, 19.0], ["M9", 465.36, 23.0], ["M9", 465.36, 27.0], ["M9", 465.36, 31.0], ["M9", 465.36, 69.0], ["M9", 465.36, 73.0], ["M9", 465.36, 77.0], ["M9", 465.36, 81.0], ["M9", 465.36, 119.0], ["M9", 465.36, 123.0], ["M9", 465.36, 127.0], ["M9", 465.36, 131.0], ["M9", 515.36, 19.0], ["M9", 515.36, 23.0], ["M9", 515.36, 27.0], ["M9", 515.36, 31.0], ["M9", 515.36, 69.0], ["M9", 515.36, 73.0], ["M9", 515.36, 77.0], ["M9", 515.36, 81.0], ["M9", 515.36, 119.0], ["M9", 515.36, 123.0], ["M9", 515.36, 127.0], ["M9", 515.36, 131.0], ["M9", 565.36, 19.0], ["M9", 565.36, 23.0], ["M9", 565.36, 27.0], ["M9", 565.36, 31.0], ["M9", 565.36, 69.0], ["M9", 565.36, 73.0], ["M9", 565.36, 77.0], ["M9", 565.36, 81.0], ["M9", 565.36, 119.0], ["M9", 565.36, 123.0], ["M9", 565.36, 127.0], ["M9", 565.36, 131.0], ["M9", 615.36, 19.0], ["M9", 615.36, 23.0], ["M9", 615.36, 27.0], ["M9", 615.36, 31.0], ["M9", 615.36, 69.0], ["M9", 615.36, 73.0], ["M9", 615.36, 77.0], ["M9", 615.36, 81.0], ["M9", 615.36, 119.0], ["M9", 615.36, 123.0], ["M9", 615.36, 127.0], ["M9", 615.36, 131.0], ["M9", 665.36, 19.0], ["M9", 665.36, 23.0], ["M9", 665.36, 27.0], ["M9", 665.36, 31.0], ["M9", 665.36, 69.0], ["M9", 665.36, 73.0], ["M9", 665.36, 77.0], ["M9", 665.36, 81.0], ["M9", 665.36, 119.0], ["M9", 665.36, 123.0], ["M9", 665.36, 127.0], ["M9", 665.36, 131.0], ["M9", 715.36, 19.0], ["M9", 715.36, 23.0], ["M9", 715.36, 27.0], ["M9", 715.36, 31.0], ["M9", 715.36, 69.0], ["M9", 715.36, 73.0], ["M9", 715.36, 77.0], ["M9", 715.36, 81.0], ["M9", 715.36, 119.0], ["M9", 715.36, 123.0], ["M9", 715.36, 127.0], ["M9", 715.36, 131.0], ["M9", 765.36, 19.0], ["M9", 765.36, 23.0], ["M9", 765.36, 27.0], ["M9", 765.36, 31.0], ["M9", 765.36, 69.0], ["M9", 765.36, 73.0], ["M9", 765.36, 77.0], ["M9", 765.36, 81.0], ["M9", 765.36, 119.0], ["M9", 765.36, 123.0], ["M9", 765.36, 127.0], ["M9", 765.36, 131.0]]
sources.VSS = [["M9", 12.16, 19.0], ["M9", 12.16, 23.0], ["M9", 12.16, 27.0], ["M9", 12.16, 31.0], ["M9", 12.16, 69.0], ["M9", 12.16, 73.0], ["M9", 12.16, 77.0], ["M9", 12.16, 81.0], ["M9", 12.16, 119.0], ["M9", 12.16, 123.0], ["M9", 12.16, 127.0], ["M9", 12.16, 131.0], ["M9", 62.16, 19.0], ["M9", 62.16, 23.0], ["M9", 62.16, 27.0], ["M9", 62.16, 31.0], ["M9", 62.16, 69.0], ["M9", 62.16, 73.0], ["M9", 62.16, 77.0], ["M9", 62.16, 81.0], ["M9", 62.16, 119.0], ["M9", 62.16, 123.0], ["M9", 62.16, 127.0], ["M9", 62.16, 131.0], ["M9", 112.16, 19.0], ["M9", 112.16, 23.0], ["M9", 112.16, 27.0], ["M9", 112.16, 31.0], ["M9", 112.16, 69.0], ["M9", 112.16, 73.0], ["M9", 112.16, 77.0], ["M9", 112.16, 81.0], ["M9", 112.16, 119.0], ["M9", 112.16, 123.0], ["M9", 112.16, 127.0], ["M9", 112.16, 131.0], ["M9", 162.16, 19.0], ["M9", 162.16, 23.0], ["M9", 162.16, 27.0], ["M9", 162.16, 31.0], ["M9", 162.16, 69.0], ["M9", 162.16, 73.0], ["M9", 162.16, 77.0], ["M9", 162.16, 81.0], ["M9", 162.16, 119.0], ["M9", 162.16, 123.0], ["M9", 162.16, 127.0], ["M9", 162.16, 131.0], ["M9", 212.16, 19.0], ["M9", 212.16, 23.0], ["M9", 212.16, 27.0], ["M9", 212.16, 31.0], ["M9", 212.16, 69.0], ["M9", 212.16, 73.0], ["M9", 212.16, 77.0], ["M9", 212.16, 81.0], ["M9", 212.16, 119.0], ["M9", 212.16, 123.0], ["M9", 212.16, 127.0], ["M9", 212.16, 131.0], ["M9", 262.16, 19.0], ["M9", 262.16, 23.0], ["M9", 262.16, 27.0], ["M9", 262.16, 31.0], ["M9", 262.16, 69.0], ["M9", 262.16, 73.0], ["M9", 262.16, 77.0], ["M9", 262.16, 81.0], ["M9", 262.16, 119.0], ["M9", 262.16, 123.0], ["M9", 262.16, 127.0], ["M9", 262.16, 131.0], ["M9", 312.16, 19.0], ["M9", 312.16, 23.0], ["M9", 312.16, 27.0], ["M9", 312.16, 31.0], ["M9", 312.16, 69.0], ["M9", 312.16, 73.0], ["M9", 312.16, 77.0], ["M9", 312.16, 81.0], ["M9", 312.16, 119.0], ["M9", 312.16, 123.0], ["M9", 312.16, 127.0], ["M9", 312.16, 131.0], ["M9", 362.16, 19.0], ["M9", 362.16, 23.0], ["M9", 362.16, 27.0], ["M9", 362.16, 31.0], ["M9", 362.16, 69.0], ["M9", 362.16, 73.0], ["M9", 362.16, 77.0], ["M9", 362.16, 81.0], ["M9", 362.16, 119.0], ["M9", 362.16, 123.0], ["M9", 362.16, 127.0], ["M9", 362.16, 131.0], ["M9", 412.16, 19.0], ["M9", 412.16, 23.0], ["M9", 412.16, 27.0], ["M9", 412.16, 31.0], ["M9", 412.16, 69.0], ["M9", 412.16, 73.0], ["M9", 412.16, 77.0], ["M9", 412.16, 81.0], ["M9", 412.16, 119.0], ["M9", 412.16, 123.0], ["M9", 412.16, 127.0], ["M9", 412.16, 131.0], ["M9", 462.16, 19.0], ["M9", 462.16, 23.0], ["M9", 462.16, 27.0], ["M9", 462.16, 31.0], ["M9", 462.16, 69.0], ["M9", 462.16, 73.0], ["M9", 462.16, 77.0], ["M9", 462.16, 81.0], ["M9", 462.16, 119.0], ["M9", 462.16, 123.0], ["M9", 462.16, 127.0], ["M9", 462.16, 131.0], ["M9", 512.16, 19.0], ["M9", 512.16, 23.0], ["M9", 512.16, 27.0], ["M9", 512.16, 31.0], ["M9", 512.16, 69.0], ["M9", 512.16, 73.0], ["M9", 512.16, 77.0], ["M9", 512.16, 81.0], ["M9", 512.16, 119.0], ["M9", 512.16, 123.0], ["M9", 512.16, 127.0], ["M9", 512.16, 131.0], ["M9", 562.16, 19.0], ["M9", 562.16, 23.0], ["M9", 562.16, 27.0], ["M9", 562.16, 31.0], ["M9", 562.16, 69.0], ["M9", 562.16, 73.0], ["M9", 562.16, 77.0], ["M9", 562.16, 81.0], ["M9", 562.16, 119.0], ["M9", 562.16, 123.0], ["M9", 562.16, 127.0], ["M9", 562.16, 131.0], ["M9", 612.16, 19.0], ["M9", 612.16, 23.0], ["M9", 612.16, 27.0], ["M9", 612.16, 31.0], ["M9", 612.16, 69.0], ["M9", 612.16, 73.0], ["M9", 612.16, 77.0], ["M9", 612.16, 81.0], ["M9", 612.16, 119.0], ["M9", 612.16, 123.0], ["M9", 612.16, 127.0], ["M9", 612.16, 131.0], ["M9", 662.16, 19.0], ["M9", 662.16, 23.0], ["M9", 662.16, 27.0], ["M9", 662.16, 31.0], ["M9", 662.16, 69.0], ["M9", 662.16, 73.0], ["M9", 662.16, 77.0], ["M9", 662.16, 81.0], ["M9", 662.16, 119.0], ["M9", 662.16, 123.0], ["M9", 662.16, 127.0], ["M9", 662.16, 131.0], ["M9", 712.16, 19.0], ["M9", 712.16, 23.0], ["M9", 712.16, 27.0], ["M9", 712.16, 31.0], ["M9", 712.16, 69.0], ["M9", 712.16, 73.0], ["M9", 712.16, 77.0], ["M9", 712.16, 81.0], ["M9", 712.16, 119.0], ["M9", 712.16, 123.0], ["M9", 712.16, 127.0], ["M9", 712.16, 131.0], ["M9", 762.16, 19.0], ["M9", 762.16, 23.0], ["M9", 762.16, 27.0], ["M9", 762.16, 31.0], ["M9", 762.16, 69.0], ["M9", 762.16, 73.0], ["M9", 762.16, 77.0], ["M9", 762.16, 81.0], ["M9", 762.16, 119.0], ["M9", 762.16, 123.0], ["M9", 762.16, 127.0], ["M9", 762.16, 131.0]]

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
