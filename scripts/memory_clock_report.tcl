# Memory clock lead and memory gate enable slack of a routed partition, at
# one corner, on extracted parasitics

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

set corner $::env(REPORT_CORNER)
read_kit_lefs
read_def $::env(REPORT_DEF)
read_kit_liberty $corner
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set scene [[lindex [sta::scenes] 0] name]

# Lead of each memory clock pin on the registers' mean arrival
set arrivals [dict values [dict get [register_arrivals clk [list $scene]] $scene]]
if {[llength $arrivals] < 1000} {
  error "only [llength $arrivals] register clock pins were found"
}
set mean [mean_of $arrivals]
puts [format "corner %s: %d registers, mean clock arrival %.1f ps" $corner [llength $arrivals] $mean]
set memory_clocks [get_pins {*u_ram/clk *u_ram/rclk *u_ram/wclk}]
if {[llength $memory_clocks] != 12} {
  error "expected 12 memory clock pins, found [llength $memory_clocks]"
}
foreach pin $memory_clocks {
  set name [get_full_name $pin]
  set time [clock_arrival_at $name clk $scene]
  if {$time eq {}} {
    error "the clock does not reach $name"
  }
  puts [format "lead %s %.1f ps (arrival %.1f ps)" $name [expr {$mean - $time}] $time]
}

# Enable of each memory clock gate: setup at the slow corner, hold at the fast
set enables [get_pins {*u_clock_gate.u_icg/ENA *u_write_gate.u_icg/ENA *u_read_gate.u_icg/ENA}]
if {[llength $enables] != 12} {
  error "expected 12 memory gate enables, found [llength $enables]"
}
set delay [expr {$corner eq "FF" ? "min" : "max"}]
foreach pin $enables {
  set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
  if {$path eq {}} {
    error "no timed path ends at [get_full_name $pin]"
  }
  puts [format "enable %s %s slack %.1f ps from %s" [get_full_name $pin] $delay \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Memory inputs as a group
set inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  if {[get_property $pin direction] eq "input" && [get_name $pin] ni {clk rclk wclk}} {
    lappend inputs $pin
  }
}
set path [lindex [find_timing_paths -path_delay $delay -to $inputs] 0]
puts [format "memory inputs %s slack %.1f ps at %s" $delay [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
