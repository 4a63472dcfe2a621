# port_correlator electrical repair and detailed placement

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/6_scan_stitch.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/common/spares.tcl

# Spare groups
# A grid of at most 20 um over the core, and one more group beside the address
# and control pins of each state bank's lower register file (both files of a
# bank share those nets) and at the middle of the grant window and the DBRu
# extraction, as global placement left them.
# The banks' groups stay clear of the write data pins, where the late ECO
# puts its cells. Groups are fixed before legalization.
set spare_points [spare_grid_points 20.0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_alloc_state.*g_slice?0?* [$inst getName]]} {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] / double($units) + 4.5 : [$box xMin] / double($units) - 4.5}]
    lappend spare_points [list state_bank $pin_x [expr {double([$box yMin]) / $units + 26.0}] 6.0]
  }
}
foreach unit {u_grant_window u_dbru_extract} {
  lappend spare_points [list $unit {*}[spare_unit_centre $unit.] 6.0]
}
place_spare_groups $spare_points

# Repair settings
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}

estimate_parasitics -placement
repair_design

# Setup before the tree, 1.25 GHz grade
# At 800 ps the state banks' write data missed by up to 44 ps on placement
# estimates, more than the 5% of the period that a unit may miss before the
# tree is built. The 1.0625 GHz grade leaves setup to the tree stage.
if {$grade eq "1250"} {
  repair_timing -setup -setup_margin 0
}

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
