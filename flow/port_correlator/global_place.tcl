# port_correlator global placement, timing driven

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/4_scan_swap.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Placement settings
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}
set placement_density 0.60
set cell_padding 1

check_constrained_endpoints
global_placement -timing_driven -density $placement_density \
  -pad_left $cell_padding -pad_right $cell_padding
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/5_global_place
