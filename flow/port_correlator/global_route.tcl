# port_correlator global route, repair on routed estimates, antennas

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_corners
read_db $::env(LAYOUT_BUILD)/8_clock_tree.odb
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Routing resources
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}

set reports $::env(LAYOUT_BUILD)/reports
file mkdir $reports
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_global_route_overflow $reports/congestion.rpt
estimate_parasitics -global_routing
report_slack

# Repair on routed estimates
global_route -start_incremental
repair_design

# scan_en again, with the case lifted, now that its wires are known: from
# placement estimates it looked clean, yet eleven of its pins reached
# 360 ps after routing against the 320 ps limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 5
# A hold margin just under zero repairs only the ends that fail. At 10 ps,
# 36 failing ends took 491 buffers.
repair_timing -hold -hold_margin -1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_global_route_overflow $reports/congestion_repaired.rpt

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the LEF changes.
set antenna_nets [check_antennas -report_file $reports/antenna_global_route.rpt]
puts "antenna violations after global route: $antenna_nets"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, and the kit has no diode cell"
}

global_connect
check_supply_pins
estimate_parasitics -global_routing
report_slack
report_flavours_and_area

write_stage $::env(LAYOUT_BUILD)/9_global_route
write_guides $::env(LAYOUT_BUILD)/9_global_route.guide
