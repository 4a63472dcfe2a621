# burst_correlator electrical repair and detailed placement

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_db $::env(LAYOUT_BUILD)/6_scan_stitch.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/common/spares.tcl

# Spare groups
# Eleven groups in a line along the middle of the north band, about 0.5% of
# the top's cells. The band's middle row lies above the ds_in fences, and the
# south band's port buffer rows get none.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_middle [expr {double([$core yMax]) / $units - 47 * 0.27}]
set spare_count 11
set spare_pitch [expr {double([$core dx]) / $units / $spare_count}]
set spare_points {}
for {set index 0} {$index < $spare_count} {incr index} {
  lappend spare_points [list band_$index [expr {double([$core xMin]) / $units + ($index + 0.5) * $spare_pitch}] \
    $band_middle 10.0]
}
place_spare_groups $spare_points

# Repair settings
set_routing_layers -signal M2-M7 -clock M4-M7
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
