# burst_correlator power grid: the band's rails and straps, M7 over the die
# down to the partitions' M6 pins, and the M8 and M9 mesh

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LAYOUT_BUILD)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The straps on M7 take one M7 track in twelve over the partitions, where
# the top routes on M7 alone. The cut pitches keep the V6 and V8 arrays at
# the deck's spacing, which pdngen's default arrays miss.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.51
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0

# M8 and M9 carry power alone. The kit allows straps of 2 um at most on
# them, so each rail takes a 1.8 um strap every 6.25 um, a 1.325 um gap
# from the other rail's. The M9 offset puts a VDD strap under every VDD
# bump (x = 25 + 50 i um) and a VSS strap under every VSS bump
# (x = 53.125 + 50 i um); the floorplan document derives the sizes.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 0.965
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are their supply pins.
define_pdn_grid -name partitions -macro -cells port_correlator -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supply_pins
check_supply_grid

write_stage $::env(LAYOUT_BUILD)/2_grid
