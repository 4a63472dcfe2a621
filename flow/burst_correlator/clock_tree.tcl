# burst_correlator clock trees and repair at the slow and fast corners

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
read_kit_corners
read_liberty -corner ss $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_liberty -corner ff $::env(PARTITION_VIEWS)/port_correlator_ff.lib
read_db $::env(LAYOUT_BUILD)/7_detail_place.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_supply_layer_rc

# Tree settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}

# Port buffers
# Ports that run straight to a partition pin keep none. On the south edge
# (phy_* and ds_out) the row of partitions leaves no row between those pins
# and the die edge. On the north edge a buffer for each ds_in bit and scan
# port crowded the band over its routing capacity above the pass-through
# strips. Every other port gets one at the band's north edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band_edge [expr {[[$block getCoreArea] yMax] / double($units) - 1.0}]
set buffered 0
set unbuffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk pclk scan_en test_mode}
      || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set to_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set to_partition 1
    }
  }
  if {$to_partition} {
    incr unbuffered
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($units)}] $band_edge] -buffer_name port_buffer
  incr buffered
}
puts "port buffers: $buffered, ports straight to a partition without one: $unbuffered"
detailed_placement

# Wires from a port straight to a partition pin take no cell in any later
# repair. A hold buffer on a south port's net stood in the band, 140 um
# away, and its detour cost the phy_data path 21 ps of setup.
set pass_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set_dont_touch [get_nets [$net getName]]
      incr pass_nets
      break
    }
  }
}
puts "nets straight from a port to a partition, left as wires: $pass_nets"

# Scan enable
# Case analysis holds scan_en in the functional constraints, so repair
# leaves its net alone. It is repaired here with the case lifted, because
# the same net must meet its slew limit in shift mode.
# A margin of 20% keeps its slowest pin under the limit after routing: the
# partitions' scan_en pins allow only 300 ps, and with 10% they reached 338.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Trees
# The partitions' clock pins are sinks whose views carry their own tree,
# so the builder balances their registers with ours. It meets their
# latest register, not their mean, which leaves the partitions' mean ahead.
set clock_tree_options {
  -root_buf BUFx24_ASAP7_75t_L
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
set clock_skew_limit 30
set clock_slew_limit 50
layout_hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options
detailed_placement

# The partitions' clk pins are reached through a gap of two tracks at their
# north edge, too narrow for the tree's double-spaced rule, which left two
# gcell edges over capacity at the outer partitions. Those nets keep the
# default rule.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "clock net [$net getName] into [$inst getName] keeps the default rule"
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_top_and_partition_arrivals
report_clock_pin_slew clk
report_clock_pin_slew pclk
report_slack

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_supply_grid

estimate_parasitics -placement
report_top_and_partition_arrivals
report_clock_pin_slew clk
report_slack
report_flavours_and_area

write_stage $::env(LAYOUT_BUILD)/8_clock_tree
