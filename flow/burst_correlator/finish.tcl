# burst_correlator fill and the final database

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_db $::env(LAYOUT_BUILD)/10_detail_route.odb

# Fill
# Filler cells only: decap cells put in after routing can break spacing to
# the wires already there. Each gap takes the flavour of its neighbours.
set fillers {}
foreach flavour $threshold_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# ds_in fences and the register file's region
# Nothing is placed after this stage, so the fences leave the database once
# every buffer is seen inside its own. OpenROAD's placement check stops on
# a vector range error when a fence lies above a gap in the rows (here the
# partitions' height), and the final layout needs no placement constraint.
# The register file's region goes the same way, once its cells are seen
# inside it.
set block [ord::get_db_block]
set fenced 0
set in_region 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      error "[$inst getName] lies outside its region [$region getName]"
    }
    if {[$region getName] eq "register_file"} {
      incr in_region
    } else {
      incr fenced
    }
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {$fenced != 1152} {
  error "$fenced ds_in buffers in their fences, expected 1152"
}
if {$in_region == 0} {
  error "no register file cell in its region"
}
puts "ds_in fences: 1152 buffers inside, fences taken out"
puts "register file: $in_region cells inside its region, region taken out"
check_supply_pins
check_supply_grid
report_flavours_and_area

# The DEF goes out before any extraction, which would drop the router's
# patches from the database.
write_stage $::env(LAYOUT_BUILD)/11_finish
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $::env(LAYOUT_BUILD)/11_finish.v
