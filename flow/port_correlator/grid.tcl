# port_correlator power grid: M1 and M2 rails, M5 and M6 straps, M6 as pins

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LAYOUT_BUILD)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M5 straps also cross the memories, whose supply pins are M4 bars, and
# the M6 straps are the partition's supply pins for the top's M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.51
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supply_pins
check_supply_grid

write_stage $::env(LAYOUT_BUILD)/2_grid
