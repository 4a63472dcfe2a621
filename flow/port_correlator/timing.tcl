# port_correlator placed timing at SS: worst paths overall and by unit

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/7_detail_place.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# The constraints carry the 5% derates and the uncertainty.
estimate_parasitics -placement

set reports $::env(LAYOUT_BUILD)/reports
file mkdir $reports
set summary [open $reports/placed_timing_units.rpt w]
puts $summary "worst setup slack by unit of the endpoint (ps), placed, SS, ideal clocks"
puts $summary [format "%-22s %10s %10s  %s" unit slack endpoints "worst path"]

# Units are the first level of the flattened instance names.
set units [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)} $name -> prefix] ? $prefix : "port_correlator"}]
  dict lappend units $unit $register
}
dict set units outputs [all_outputs]

# Threshold flavours of the placed cells, taps and fill left out
set flavours [dict create R 0 L 0 SL 0]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
    incr counted
  }
}
set flavour_line [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $counted \
  [expr {100.0 * [dict get $flavours R] / $counted}] [expr {100.0 * [dict get $flavours L] / $counted}] \
  [expr {100.0 * [dict get $flavours SL] / $counted}]]
foreach unit [lsort [dict keys $units]] {
  set targets [dict get $units $unit]
  set path [lindex [find_timing_paths -path_delay max -to $targets -group_path_count 1] 0]
  if {$path eq {}} {
    puts $summary [format "%-22s %10s %10d  %s" $unit none [llength $targets] "no timed path"]
    continue
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $summary [format "%-22s %10.1f %10d  %s -> %s" $unit $slack [llength $targets] $from $to]
}
puts $summary $flavour_line
close $summary

set overall $reports/placed_timing.rpt
report_wns > $overall
report_tns >> $overall
report_worst_slack -max >> $overall
report_worst_slack -min >> $overall
report_checks -path_delay max -group_path_count 10 -format end >> $overall
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $overall

set by_unit $reports/placed_timing_paths.rpt
file delete $by_unit
foreach unit [lsort [dict keys $units]] {
  report_checks -path_delay max -to [dict get $units $unit] -digits 1 >> $by_unit
}

puts [read [open $reports/placed_timing_units.rpt]]
report_wns
report_tns
