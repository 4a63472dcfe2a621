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

# The south band is kept for the port buffers, which the tree stage puts
# beside their pins, so the logic is placed with the band blocked.
set block [ord::get_db_block]
set partition_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1e12}}]]
set core [$block getCoreArea]
set south_band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $partition_bottom]

check_constrained_endpoints
global_placement -timing_driven -density $placement_density \
  -pad_left $cell_padding -pad_right $cell_padding
odb::dbBlockage_destroy $south_band
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/5_global_place
