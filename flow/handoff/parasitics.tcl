# Parasitics of a routed level for its hand-off, one SPEF for each corner

source flow/common/kit.tcl
read_kit_lefs
foreach lef $::env(PARASITICS_LEFS) {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# The kit's technology LEF gives the cuts no resistance, so the via values
# are taken from the kit's wire table, as sign-off's extraction has them.
set tech [ord::get_db_tech]
set table [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $table] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $table
if {$vias == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}
puts "via resistance set on $vias cut layers"

# The kit's rules hold a single RC model, so every corner gets this one
# extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $::env(PARASITICS_OUT)_$corner.spef
}
