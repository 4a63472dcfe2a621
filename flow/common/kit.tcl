# ASAP7 views, read where the kit keeps them

set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_flavours {R L SL}
set memory_masters {fakeram_256x64 fakeregfile_128x64}

# Speed grade of the build: empty for 1.0625 GHz, 1250 for 1.25 GHz
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : {}}]

proc read_kit_lefs {} {
  global platform threshold_flavours memory_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory $memory_masters {
    read_lef $platform/lef/$memory.lef
  }
}

# corner is SS, TT or FF; the memories have a typical view only. The
# releases are named because the kit holds two releases of one fast view.
# With a scene, the views go to that scene of a session with several.
proc read_kit_liberty {corner {scene {}}} {
  global platform threshold_flavours memory_masters
  set target [expr {$scene eq {} ? {} : [list -corner $scene]}]
  foreach flavour $threshold_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$target $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib.gz
    }
    read_liberty {*}$target $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach memory $memory_masters {
    read_liberty {*}$target $platform/lib/NLDM/$memory.lib
  }
}

# Slow and fast corners in one session, for repair after the tree
proc read_kit_corners {} {
  define_corners ss ff
  read_kit_liberty SS ss
  read_kit_liberty FF ff
}

# The platform's wire values stop at M7. The top's M8 and M9 straps get the
# extraction rules' sheet resistance, without which the drop analysis stops.
proc set_supply_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {path} {
  write_db $path.odb
  write_def $path.def
}

# Steps that only the team's own router offers live in the tool folder
# named by LAYOUT_HOOKS. Without it, or without a file for the step, the
# stage runs on plain commands alone.
proc layout_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq {}} {
    puts "hook $name: no hook folder"
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {![file exists $file]} {
    puts "hook $name: none"
    return
  }
  puts "hook $name: $file"
  uplevel #0 [list source $file]
}
