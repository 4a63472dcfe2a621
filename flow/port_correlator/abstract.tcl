# port_correlator abstract: one timing view per session, LEF once
# ABSTRACT_CORNER is SS, TT or FF.

source flow/common/kit.tcl
source flow/common/checks.tcl
set corner $::env(ABSTRACT_CORNER)
read_kit_liberty $corner
read_db $::env(LAYOUT_BUILD)/7_detail_place.odb

# The constraints leave out set_driving_cell under timing_view, because a
# view would otherwise carry the driver's delay in every arc.
set ::timing_view 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

set views $::env(LAYOUT_BUILD)/views
file mkdir $views
set name port_correlator_[string tolower $corner]
write_timing_model -library_name $name -cell_name port_correlator $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/port_correlator.lef
}
