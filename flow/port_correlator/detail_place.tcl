# port_correlator electrical repair and detailed placement

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/6_scan_stitch.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Repair settings
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}

estimate_parasitics -placement
repair_design

# scan_en's distribution. The functional constraints hold scan_en at 0, so
# repair never sees its net. Its tree is built here, from placement, with
# the case lifted and the slew limit tightened by 25% (320 ps at SS becomes
# 240 ps), since routed wires came out about 15% slower than the placement
# estimate on this net. Global route checks it again on routed estimates.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
report_scan_enable_slew scan_en
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_supply_grid

write_stage $::env(LAYOUT_BUILD)/7_detail_place
