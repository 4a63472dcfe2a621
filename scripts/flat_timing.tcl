# Flat timing of burst_correlator with every partition copy linked to its own netlist

source flow/common/kit.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne {}} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set port_netlist [setting FLAT_PORT_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set port_spef [setting FLAT_PORT_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set sdc [setting FLAT_SDC constraints/burst_correlator/$mode.sdc]
set reports [setting FLAT_REPORTS build/checks/flat]
set path_count [setting FLAT_PATHS 20]
set arrival_wanted [setting FLAT_ARRIVAL 0]
if {$mode ni {func shift}} {
  error "FLAT_MODE is func or shift, not '$mode'"
}
if {$corner ni {SS FF}} {
  error "FLAT_CORNER is SS or FF, not '$corner'"
}
foreach path [list $port_netlist $top_netlist $sdc] {
  require_file $path
}
file mkdir $reports
set tag ${mode}_[string tolower $corner]

# Design
read_kit_lefs
read_kit_liberty $corner
read_verilog $port_netlist
read_verilog $top_netlist
link_design -hier burst_correlator
set block [ord::get_db_block]
# The link flattens the copies, so they are found by the prefix of their
# cells' names.
set found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_port[0-9]+)/} [$inst getName] -> copy]} {
    dict incr found $copy
  }
}
set copies [lsort [dict keys $found]]
if {$copies ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
  error "expected the cells of u_port0 to u_port7, found copies: $copies"
}

# Parasitics
# Both files or neither: timing the top's wires without the partitions'
# would mix two kinds of result.
if {($port_spef eq {}) != ($top_spef eq {})} {
  error "give both FLAT_PORT_SPEF and FLAT_TOP_SPEF, or neither"
}
set parasitics [expr {$port_spef ne {}}]
proc read_parasitics {} {
  global parasitics top_spef port_spef copies
  if {!$parasitics} {
    return
  }
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $port_spef
  }
}
if {$parasitics} {
  require_file $port_spef
  require_file $top_spef
}
read_parasitics

# Clock tree
# A built tree leaves no net with many register clock pins, where a placed
# netlist has one net for each clock domain. The limit is far above a
# leaf of the tree and far below a domain. The database's nets are flat,
# so a net that runs into a copy is counted whole.
set leaf_limit 200
set widest 0
set widest_net none
set sinks_by_net [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict incr sinks_by_net [[$clock_pin getNet] getName]
  }
}
dict for {net count} $sinks_by_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
set tree_built [expr {$widest <= $leaf_limit}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# Constraints
# The SDC carries the uncertainty and the 5% derates. The SRAMs sit inside
# the partitions, whose own SDC is not read here, so their 10% derate is set
# again.
read_sdc $sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# A load set by the SDC after the parasitics is timed wrongly until they
# are read again.
read_parasitics

# Slack
set summary [open $reports/$tag.summary w]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}
note "flat timing of burst_correlator, mode $mode, corner $corner"
note "netlists: $top_netlist, $port_netlist for [join $copies { }]"
if {$parasitics} {
  note "parasitics: $top_spef, $port_spef for each copy"
} else {
  note "parasitics: none read, wires are ideal"
}
note "clocks: [expr {$tree_built ? {propagated, tree found} : "ideal, no tree ($widest register clock pins on $widest_net)"}]"

set failures {}
set slack [dict create]
foreach {check flag} {setup -max hold -min} {
  set wns [sta::worst_slack $flag]
  set tns [sta::total_negative_slack $flag]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    lappend failures "$check slack could not be read ($wns, $tns)"
    continue
  }
  if {$wns > 1e20} {
    lappend failures "$check has no timed path"
    continue
  }
  dict set slack $check [list $wns $tns]
  note [format "%-5s WNS %9.1f ps  TNS %11.1f ps" $check $wns $tns]
  if {$wns < 0} {
    lappend failures [format "%s WNS is %.1f ps" $check $wns]
  }
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/$tag.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/$tag.hold.rpt

# Boundary paths
# A path crosses when one end is inside a copy and the other is a register
# of the top's own or a top port.
set top_registers {}
set copy_registers {}
foreach register [all_registers -cells] {
  if {[regexp {^u_port[0-7]/} [get_full_name $register]]} {
    lappend copy_registers $register
  } else {
    lappend top_registers $register
  }
}
proc data_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 0"
}
proc clock_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "is_clock == 1"
}
set top_starts [concat [clock_pins $top_registers] [all_inputs -no_clocks]]
set top_ends [concat [data_pins $top_registers] [all_outputs]]
set copy_starts [clock_pins $copy_registers]
set copy_ends [data_pins $copy_registers]

foreach {check flag} {setup max hold min} {
  set paths {}
  foreach {from to direction} [list $copy_starts $top_ends out $top_starts $copy_ends in] {
    foreach path [find_timing_paths -path_delay $flag -from $from -to $to \
                    -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend paths [list [get_property $path slack] $direction \
                       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$path_count - 1}]]
  if {[llength $paths] == 0} {
    lappend failures "no $check path crosses a partition boundary"
    continue
  }
  set report [open $reports/$tag.boundary_$check.rpt w]
  puts $report [format "%10s  %-4s  %-60s %s" "slack (ps)" dir startpoint endpoint]
  foreach path $paths {
    puts $report [format "%10.1f  %-4s  %-60s %s" {*}$path]
  }
  close $report
  note [format "%-5s boundary: %d worst paths, worst %.1f ps (%s to %s)" $check [llength $paths] \
          {*}[lrange [lindex $paths 0] 0 0] {*}[lrange [lindex $paths 0] 2 3]]
}

# Clock arrival
# Port budgets count from the mean arrival, so the top's registers and the
# partitions' own must share one mean, within the larger of 5% of the period
# or 30 ps. Macros and clock gates are not registers here.
proc arrival_at {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}
proc arrival_figures {pins} {
  set values [lmap pin $pins {arrival_at $pin}]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc flop_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {[string match SDF* $ref] || [string match DFF* $ref]} {
      lappend pins {*}[clock_pins $cell]
    }
  }
  return $pins
}
if {!$arrival_wanted} {
  note "arrival: not asked for (FLAT_ARRIVAL is 0)"
} elseif {!$tree_built} {
  note "arrival: not measured, no clock tree"
  lappend failures "no clock tree found, so the clock arrival at the registers was not measured"
} else {
  set clk_registers [all_registers -cells -clock clk]
  set top_clk {}
  set copy_clk {}
  foreach register $clk_registers {
    if {[regexp {^u_port[0-7]/} [get_full_name $register]]} {
      lappend copy_clk $register
    } else {
      lappend top_clk $register
    }
  }
  set period [get_property [get_clocks clk] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set means {}
  foreach {group cells} [list top $top_clk partitions $copy_clk] {
    lassign [arrival_figures [flop_clock_pins $cells]] count mean low high
    note [format "arrival at %-10s %6d registers: mean %7.1f ps, %7.1f to %7.1f (spread %.1f)" \
            $group $count $mean $low $high [expr {$high - $low}]]
    lappend means $mean
  }
  set gap [expr {abs([lindex $means 0] - [lindex $means 1])}]
  note [format "arrival: the means differ by %.1f ps, window %.1f ps" $gap $window]
  if {$gap > $window} {
    lappend failures [format "the mean clock arrival of the top's registers and the partitions' differ by %.1f ps, over %.1f" $gap $window]
  }
}

# Verdict
# One row for the table of all sessions
foreach failure $failures {
  note "FAIL: $failure"
}
if {[llength $failures] > 0} {
  set verdict fail
} elseif {!$parasitics} {
  set verdict incomplete
} else {
  set verdict pass
}
set row [list $mode $corner]
foreach check {setup hold} {
  if {[dict exists $slack $check]} {
    lappend row {*}[lmap value [dict get $slack $check] {format %.1f $value}]
  } else {
    lappend row - -
  }
}
lappend row [expr {$parasitics ? "read" : "none"}] $verdict
set row_file [open $reports/$tag.row w]
puts $row_file [format "%-6s %-6s %10s %12s %10s %12s  %-10s %s" {*}$row]
close $row_file

switch $verdict {
  fail {
    note "FLAT TIMING FAIL: $tag"
  }
  incomplete {
    note "FLAT TIMING INCOMPLETE: $tag has no negative slack, but without parasitics that is no pass"
  }
  pass {
    note "FLAT TIMING PASS: $tag"
  }
}
close $summary
exit [expr {$verdict eq "pass" ? 0 : 1}]
