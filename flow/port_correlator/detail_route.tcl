# port_correlator detailed route and repair on extracted wires

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_corners
read_db $::env(LAYOUT_BUILD)/9_global_route.odb
read_guides $::env(LAYOUT_BUILD)/9_global_route.guide
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Routing settings
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}
set reports $::env(LAYOUT_BUILD)/reports
set extraction_rules $platform/rcx_patterns.rules
set route_options {-bottom_routing_layer M2 -top_routing_layer M6}
set drc_report $reports/route_drc.rpt

detailed_route {*}$route_options -output_drc $drc_report -verbose 1

# Repair on extracted wires
# Hold keeps 3 ps in hand: in release 3.0 this repair's own extraction
# read the worst hold 2.1 ps better than sign-off's (6.2 against 4.1 ps).
set routed_setup_margin 0
set routed_hold_margin 3
layout_hook routed_repair

set violations [count_route_violations $drc_report]
puts "router violations: $violations"
global_connect
check_supply_pins
report_flavours_and_area

write_stage $::env(LAYOUT_BUILD)/10_detail_route
