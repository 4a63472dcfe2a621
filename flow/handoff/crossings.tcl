# Boundary paths of burst_correlator between clk and pclk, found without the
# clock exceptions that the timing views leave out

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_liberty $::env(CROSSINGS_CORNER)
read_liberty $::env(CROSSINGS_PARTITION_LIBERTY)
read_db $::env(CROSSINGS_DB)
set ::clock_tree_built 1
read_constraints $::env(CROSSINGS_SDC)
read_spef $::env(CROSSINGS_SPEF)

# A path that starts at an input port passes through it, so -through picks
# the inputs launched on one clock. An output's clock is that of its
# output delay, the path end's endpoint clock.
proc path_ends {args} {
  find_timing_paths {*}$args -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1
}

set crossings 0
foreach {launch capture} {clk clk pclk pclk pclk clk clk pclk} {
  set from_inputs [llength [path_ends -from [get_clocks $launch] -through [all_inputs] -to [get_clocks $capture]]]
  set to_outputs 0
  foreach path_end [path_ends -from [get_clocks $launch] -to [all_outputs]] {
    if {[get_full_name [get_property $path_end endpoint_clock]] eq $capture} {
      incr to_outputs
    }
  }
  set inside [llength [path_ends -from [get_clocks $launch] -to [get_clocks $capture]]]
  puts "$launch to $capture: $from_inputs from inputs, $to_outputs to outputs, $inside endpoints in all"

  # Queries that find nothing where paths must exist are broken.
  if {$inside == 0 || ($launch eq $capture && ($from_inputs == 0 || $to_outputs == 0))} {
    puts "CROSSINGS FAIL: no paths from $launch to $capture, where the design has them"
    exit 1
  }
  if {$launch ne $capture} {
    incr crossings [expr {$from_inputs + $to_outputs}]
  }
}

if {$crossings > 0} {
  puts "CROSSINGS FAIL: $crossings boundary paths between clk and pclk"
} else {
  puts "CROSSINGS PASS: no boundary path between clk and pclk"
}
