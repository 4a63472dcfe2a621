# burst_correlator abstract for the hand-off: one timing view per session,
# and the LEF with the slow one where ABSTRACT_LEF is 1

source flow/common/kit.tcl
source flow/common/checks.tcl
set corner $::env(ABSTRACT_CORNER)
read_kit_liberty $corner
read_liberty $::env(ABSTRACT_PARTITION_LIBERTY)
read_db $::env(ABSTRACT_DB)

# The top's SDC gives every input a driving cell, whose delay a timing view
# can carry in every arc, so that command is held off while it is read.
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
read_spef $::env(ABSTRACT_SPEF)

set name burst_correlator_[string tolower $corner]
write_timing_model -library_name $name -cell_name burst_correlator $::env(ABSTRACT_OUT)/$name.lib
if {$corner eq "SS" && $::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/burst_correlator.lef
}
