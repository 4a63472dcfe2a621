# burst_correlator clock trees and repair at the slow and fast corners

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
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
# The kit's delay cells fall under *xp* but are freed for hold repair alone.
# One HB2 gives about 21 ps at FF in one place, where a BUFx2 gives 12.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Port buffers
# Every port gets one. A port on a partition's net gets it beside the pin:
# phy_* and ds_out in the south band under the partition, ds_in in its
# fence above the partition, and the partitions' scan ports at the band's
# north edge like every other north port.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_edge [expr {[$core yMax] / double($units) - 1.0}]
set partition_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
set south_middle [expr {([$core yMin] + $partition_bottom - 2.0 * $units) / 2.0 / $units}]

proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return {}
}

set counts [dict create south 0 ds_in 0 north 0]
set ds_in_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk pclk scan_en test_mode}
      || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {$x / double($units)}]
  set iterm [partition_pin $net]
  if {$iterm ne {} && [string match {ds_in*} $name]} {
    set group [$block findGroup ds_in_[[$iterm getInst] getName]]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set kind ds_in
  } elseif {$iterm ne {} && $y < $partition_bottom} {
    set y $south_middle
    set group {}
    set kind south
  } else {
    set y $band_edge
    set group {}
    set kind north
  }
  set net_name [$net getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $net_name] \
    -location [list $x $y] -buffer_name port_buffer -net_name ${net_name}_buffered
  set buffer {}
  foreach port_iterm [[$bterm getNet] getITerms] {
    if {[string match port_buffer* [[$port_iterm getInst] getName]]} {
      set buffer [$port_iterm getInst]
    }
  }
  if {$buffer eq {}} {
    error "no port buffer on $name after insertion"
  }

  # Timing repair would take a port buffer out where it sees no gain.
  set_dont_touch [get_cells [$buffer getName]]
  if {$group ne {}} {
    $group addInst $buffer
    lappend ds_in_nets [$bterm getNet]
    foreach out [$buffer getITerms] {
      if {[$out isOutputSignal]} {
        lappend ds_in_nets [$out getNet]
      }
    }
  }
  dict incr counts $kind
}
puts "port buffers: [dict get $counts south] south, [dict get $counts ds_in] ds_in, [dict get $counts north] north"
detailed_placement

# The ds_in nets take no further cell: their fences admit no repair buffer,
# and a buffer outside would take the net out of its column.
foreach net $ds_in_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "ds_in nets left to their port buffers: [llength $ds_in_nets]"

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

# Frame output clock gates, 1.25 GHz grade
# Their enables come from the frame_ready inputs, whose budget across the
# die leaves about 130 ps once the gate's clock runs ahead of the registers,
# and the RVT ICGx1 takes 64 ps of that as setup (+13.4 ps at sign-off).
# The LVT twin needs 46 ps, fits the same site, and is in place before the
# tree so that the builder balances its registers with its own delay.
if {$grade eq "1250"} {
  set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match u_frame_out.* [$inst getName]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      $inst swapMaster $lvt_gate
      incr swapped
    }
  }
  puts "frame output clock gates made LVT: $swapped"
}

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

# Partition clocks
# The builder meets each partition's latest register, which leaves the
# partitions' register mean ahead of ours, so every path out of a partition
# starts early and took hold buffers. A buffer chain at each partition's clk
# pin delays it until the two means meet at FF, where hold is judged. At SS
# the partitions stay a few ps ahead, which costs the paths into them that
# much setup. The means come from the views when the stage runs.
estimate_parasitics -placement
report_top_and_partition_arrivals
balance_partition_clocks ff {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} 3 \
  $clock_slew_limit
detailed_placement

# Scan hops within a clock leaf
# The chains were stitched by location before the tree existed, so most
# hops crossed from one leaf to another and took hold buffers for the skew.
foreach port {scan_in[32] scan_in[33]} {
  stitch_by_clock_leaf $port
}

# Port budgets follow the tree
# The reference register of the port budgets is picked from the arrivals
# at the time the constraints are read, so the wires are estimated first.
# Picked on the bare tree it sat 4.5 ps ahead of the mean at FF, and every
# input path looked that much shorter for hold than sign-off sees it.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(LAYOUT_SDC)
report_top_and_partition_arrivals
report_clock_pin_slew clk
report_clock_pin_slew pclk
report_slack

# Repair
repair_design
repair_timing -setup -setup_margin 10

# Hold margin
# On the routed top of release_3, over the 283 ends within 20 ps of failing
# hold at FF in sign-off, this estimate read at most 4.2 ps more slack than
# sign-off's extraction, so hold is repaired to that margin. Hold cells must
# leave 20 ps of setup, the 19 ps that the top is to keep at sign-off and
# the 0.7 ps by which the estimate read setup better than sign-off at worst
# over the 29 ends within 40 ps. Without it one delay cell on a net shared
# with a frame_ready path took that path's clock gate enable to 4.7 ps.
unset_dont_use $hold_delay_cells
set hold_repair_options {-hold_margin 4.2 -setup_margin 20}
layout_hook hold_repair_options
repair_timing -hold {*}$hold_repair_options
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
