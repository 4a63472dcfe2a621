# port_correlator electrical repair and detailed placement

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/6_scan_stitch.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Repair settings
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_supply_grid

write_stage $::env(LAYOUT_BUILD)/7_detail_place
