# port_correlator parasitics and netlist of the final layout, for its views
# and for flat timing at the top

source flow/common/kit.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/11_finish.odb

set views $::env(LAYOUT_BUILD)/views
file mkdir $views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/port_correlator.spef

set physical_only {TAPCELL_ASAP7_75t_R}
foreach flavour $threshold_flavours {
  lappend physical_only FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_only $views/port_correlator.v
