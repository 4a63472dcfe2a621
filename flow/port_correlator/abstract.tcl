# port_correlator abstract: one timing view per session, LEF once
# ABSTRACT_CORNER is SS, TT or FF. ABSTRACT_STAGE names the database; a
# routed one comes with ABSTRACT_SPEF and is timed on its own tree.

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
set corner $::env(ABSTRACT_CORNER)
read_kit_liberty $corner
read_db $::env(LAYOUT_BUILD)/$::env(ABSTRACT_STAGE).odb

# The constraints leave out set_driving_cell under timing_view, because a
# view would otherwise carry the driver's delay in every arc.
set ::timing_view 1
set spef [expr {[info exists ::env(ABSTRACT_SPEF)] ? $::env(ABSTRACT_SPEF) : {}}]
if {$spef ne {}} {
  set ::clock_tree_built 1
  read_constraints $::env(LAYOUT_SDC)
  read_spef $spef
} else {
  read_constraints $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
  estimate_parasitics -placement
}

set views $::env(LAYOUT_BUILD)/views
file mkdir $views
set name port_correlator_[string tolower $corner]
write_timing_model -library_name $name -cell_name port_correlator $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/port_correlator.lef
}

# The registers' mean clock arrival behind the clk pin, which the top's
# tree must match with its own registers
if {$spef ne {}} {
  set scene [[lindex [sta::scenes] 0] name]
  set arrivals [dict values [dict get [register_arrivals clk [list $scene]] $scene]]
  set file [open $views/$name.clock w]
  puts $file [format "mean_register_arrival_ps %.1f" [mean_of $arrivals]]
  close $file
}
