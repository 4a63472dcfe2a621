# burst_correlator detailed route and repair on extracted wires

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_corners
read_liberty -corner ss $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_liberty -corner ff $::env(PARTITION_VIEWS)/port_correlator_ff.lib
read_db $::env(LAYOUT_BUILD)/9_global_route.odb
read_guides $::env(LAYOUT_BUILD)/9_global_route.guide
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_supply_layer_rc

# Routing settings
set_routing_layers -signal M2-M7 -clock M4-M7
# The delay cells stay barred here. The routed repair also buffers for slew
# and resizes, and with them free it put HB1 cells on slow nets and turned a
# buffer of the scan_en tree into one, whose edge then reached 0.5 ns.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}
set reports $::env(LAYOUT_BUILD)/reports
set extraction_rules $platform/rcx_patterns.rules
set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
set drc_report $reports/route_drc.rpt

detailed_route {*}$route_options -output_drc $drc_report -verbose 1

# Port budgets on extracted wires
# The reference register of the port budgets is picked when the
# constraints are read, so they are read again on the extracted wires.
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/routed.spef
read_spef $reports/routed.spef
read_constraints $::env(LAYOUT_SDC)
report_slack

# Repair on extracted wires
# On the routed top of release_3, over the 283 ends within 20 ps of failing
# hold at FF in sign-off, this extraction read at most 2.5 ps more slack
# than sign-off's. Hold is repaired to that margin.
# Setup is repaired up to each grade's goal (2% of the period, 19 ps and
# 16 ps). With no margin here the 1.25 GHz top's inputs into clock gate
# enables came out at +13.4 ps at sign-off, and the 1.0625 GHz top with the
# mended state update path at +14.1 ps on bwmap_port into the fan-out.
set routed_setup_margin [expr {$grade eq "1250" ? 16 : 19}]
set routed_hold_margin 2.5
layout_hook routed_repair

set violations [count_route_violations $drc_report]
puts "router violations: $violations"
global_connect
check_supply_pins
report_flavours_and_area

write_stage $::env(LAYOUT_BUILD)/10_detail_route
