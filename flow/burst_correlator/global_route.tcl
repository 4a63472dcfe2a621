# burst_correlator global route, repair on routed estimates, antennas

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_corners
read_liberty -corner ss $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_liberty -corner ff $::env(PARTITION_VIEWS)/port_correlator_ff.lib
read_db $::env(LAYOUT_BUILD)/8_clock_tree.odb
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_supply_layer_rc

# Routing resources
set_routing_layers -signal M2-M7 -clock M4-M7
# The band is the only crowded part of the die. With a quarter of every
# layer held back, 47 to 57 gcell edges at its centre stayed over that
# reduced capacity (a tenth left two), while detailed routing closed with
# room to spare, so the top holds back a twentieth.
set_global_routing_layer_adjustment M2-M7 0.05
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}

set reports $::env(LAYOUT_BUILD)/reports
file mkdir $reports
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_global_route_overflow $reports/congestion.rpt
estimate_parasitics -global_routing

# Port budgets on these wires
# The reference register of the port budgets is picked when the
# constraints are read, so they are read again once the wires are estimated.
read_constraints $::env(LAYOUT_SDC)
report_slack

# Repair on routed estimates
# No repair_design here. On these routes it buffered 4,600 nets that run
# over or into the partitions to sharpen their edges against crosstalk,
# which no limit asks for, and the buffers crowded the band over its
# capacity. Slew and load limits are repaired on the routed layout.
global_route -start_incremental
# At 1.25 GHz this estimate reads the register block's state word capture
# (an eight-way mux whose inputs come from the partitions along the band,
# selected by state_select) up to 56 ps short, where after the tree it met
# with 21.8 ps; 43 of the 53 failing ends are its bits. Repairing every cell
# together added 1,114 cells here for those few paths, so the repair hook
# may narrow the repair to the cells of failing paths.
set global_route_repair_options {-setup -setup_margin 5}
layout_hook global_route_repair_options
repair_timing {*}$global_route_repair_options
# No hold repair on these estimates. They put the tree's registers 36 ps
# later at SS than the placement estimate and spread them over 56 ps, where
# extraction gives 23, and on the routed top of release_3 they read hold
# up to 46 ps short of sign-off at one end in twenty. Hold is repaired
# after the tree and again on extracted wires.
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
