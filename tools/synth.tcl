# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL, from the repository root

set level [lindex $argv 0]
if {$level ni {port_correlator burst_correlator}} {
  error "level is port_correlator or burst_correlator, not '$level'"
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set out [setting SYNTH_OUT build/$level]
file mkdir $out/reports
set_thread_count [setting THREADS 4]

# Libraries
# Cells of the slow corner, LVT and RVT unless SYNTH_VT adds SLVT. The first
# file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts [setting SYNTH_VT {LVT RVT}]
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The partition's view, once layout has written one, stands in for its RTL at
# the top.
set partition_lib [setting PARTITION_LIB build/port_correlator/views/port_correlator_ss.lib]
set partition_viewed [expr {$level eq "burst_correlator" && [file exists $partition_lib]}]
if {$partition_viewed} {
  read_liberty $partition_lib
}

# Cells
# Every flop must have a scan twin for the swap after the floorplan, so the
# flops with Q are barred, as are the scan flops themselves and latches. The
# x1p and xp cells are barred as in the platform. The one flop with an
# asynchronous clear has no scan twin either, but the reset synchronizers
# need it and stay out of the chains.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_*
  SDF* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Wires
set vt_tags [dict create LVT L RVT R SLVT SL]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's register-by-register comparison with the RTL can follow
# every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
if {$level eq "port_correlator"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs rst_n presetn
}
set sources [lsort [glob rtl/common/*.sv]]
if {$level eq "port_correlator"} {
  lappend sources {*}[lsort [glob rtl/port/*.sv]]
  set lookahead [setting GRANT_LOOKAHEAD ""]
  if {$lookahead ne ""} {
    read_rtl -parameter GRANT_LOOKAHEAD=$lookahead {*}$sources
  } else {
    read_rtl {*}$sources
  }
} else {
  lappend sources {*}[lsort [glob rtl/top/*.sv]]
  if {$partition_viewed} {
    read_rtl {*}$sources
  } else {
    read_rtl -blackbox port_correlator {*}$sources {*}[lsort [glob rtl/port/*.sv]]
  }
}
link_design $level

# The RTL's clock gates stay as placed, also those that are always enabled.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC constraints/$level/func.sdc]
if {[setting SYNTH_PRE_TREE_SDC {}] ne {}} {
  read_sdc -read_dir /opt/signoff [setting SYNTH_PRE_TREE_SDC {}]
}

# Port budgets count from the mean register arrival, so the tree's delay must
# not come off port paths. A zero latency makes registers arrive with the
# ports, where the default estimate would start them a whole tree late.
set_clock_latency 0 [all_clocks]

synthesize -effort medium -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_cell_usage > $out/reports/synth_cells.txt
report_self_check > $out/reports/synth_self_check.txt

# Threshold voltage mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> tag]} {
    dict incr counts $tag
  } else {
    dict incr counts other
  }
}
set total 0
dict for {tag count} $counts {
  incr total $count
}
set report [open $out/reports/synth_vt.txt w]
dict for {tag count} $counts {
  puts $report [format "%-6s %7d %5.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
