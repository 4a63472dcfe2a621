# port_correlator metal-only change: a DBRu that fails its CRC is counted but
# gives no report. Spare cells of the base are connected and only the nets
# that change are routed again, so every cell and its place stay.

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_corners
read_db $::env(METAL_START)/port_correlator_eco.odb
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

set out $::env(METAL_BUILD)
set reports $out/reports
file mkdir $reports $out/views
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Registers by their RTL names, as the late ECO finds them
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$.*$} $name {} name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is missing or unconnected"
  }
  return [$iterm getNet]
}

# The report's valid flop loads report_load with the reset, and the CRC
# error event flop loads a commit that failed its CRC with the reset. The
# new valid is the first and not the second.
set valid_flop [register u_dbru_extract.report_valid]
set valid_load [pin_net $valid_flop D]
set failed_commit [pin_net [register u_dbru_extract.ev_crc_error] D]
puts "ECO valid flop [$valid_flop getName] ([[$valid_flop getMaster] getName]), D on [$valid_load getName]"
puts "ECO failed commit [$failed_commit getName]"

# Spare cells
# Free spares by group: a spare is free while its output drives nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
    }
  }
  return 0
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_(\w+)$} [$inst getName] -> group kind] && [spare_free $inst]} {
    dict set groups $group $kind $inst
  }
}
if {[dict size $groups] == 0} {
  error "no free spare cell in the start database"
}

# The nearest group with a free inverter and a free NOR2
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

lassign [centre $valid_flop] flop_x flop_y
set chosen {}
dict for {group cells} $groups {
  if {![dict exists $cells nor2] || !([dict exists $cells inv_0] || [dict exists $cells inv_1])} {
    continue
  }
  lassign [centre [dict get $cells nor2]] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y) / $units}]
  if {$chosen eq {} || $distance < [lindex $chosen 1]} {
    set chosen [list $group $distance]
  }
}
if {$chosen eq {}} {
  error "no spare group has a free inverter and NOR2"
}
lassign $chosen group distance
set cells [dict get $groups $group]
set inverter [dict get $cells [expr {[dict exists $cells inv_0] ? "inv_0" : "inv_1"}]]
set nor [dict get $cells nor2]
puts [format "ECO spare group %s, %.1f um from the valid flop: %s and %s" $group $distance \
  [$inverter getName] [$nor getName]]

# Connections
# The spares leave their tie net, which is routed again with the nets that
# gain or lose a pin.
global_route -start_incremental

set touched {}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched $old
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::touched $net
}

foreach inst [list $inverter $nor] {
  $inst setDoNotTouch 0
}
set valid_load_n [odb::dbNet_create $block metal_report_load_n]
set valid_next [odb::dbNet_create $block metal_report_valid_next]
move_pin $inverter A $valid_load
move_pin $inverter Y $valid_load_n
move_pin $nor A $valid_load_n
move_pin $nor B $failed_commit
move_pin $nor Y $valid_next
move_pin $valid_flop D $valid_next
foreach inst [list $inverter $nor] {
  $inst setDoNotTouch 1
}
set tie [$block findNet spare_${group}_low]
if {$tie ne "NULL"} {
  $tie setDoNotTouch 1
}

set touched [lsort -unique $touched]
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO nets: [llength $touched], of which $rerouted lost their wires: [lmap net $touched {$net getName}]"

file delete $reports/metal_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
check_global_route_overflow $reports/metal_congestion.rpt

set route_options {-bottom_routing_layer M2 -top_routing_layer M6}
set drc_report $reports/metal_route_drc.rpt
detailed_route {*}$route_options -output_drc $drc_report -verbose 1
set violations [count_route_violations $drc_report]
puts "router violations: $violations"

global_connect
check_placement -verbose
check_supply_pins
check_supply_grid

set report [open $reports/metal_connections.txt w]
foreach inst [list $inverter $nor $valid_flop] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $report [format "%-36s %-4s %s" [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
close $report

# The DEF goes out before extraction, which would drop the router's
# patches from the database.
write_db $out/port_correlator_metal.odb
write_def $out/port_correlator_metal.def
set fillers {}
foreach flavour $threshold_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/port_correlator_metal.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/port_correlator.spef
read_spef $out/views/port_correlator.spef
report_slack
