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
check_supply_pins
check_supply_grid
report_flavours_and_area

# The DEF goes out before any extraction, which would drop the router's
# patches from the database.
write_stage $::env(LAYOUT_BUILD)/11_finish
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $::env(LAYOUT_BUILD)/11_finish.v
