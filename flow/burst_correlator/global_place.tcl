# burst_correlator global placement of the band, timing driven

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_db $::env(LAYOUT_BUILD)/4_scan_swap.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Placement settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}
set placement_density 0.55
set cell_padding 1

check_constrained_endpoints
global_placement -timing_driven -density $placement_density \
  -pad_left $cell_padding -pad_right $cell_padding
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/5_global_place
