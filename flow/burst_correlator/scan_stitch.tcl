# burst_correlator scan chains, one for each clock, stitched by location

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_db $::env(LAYOUT_BUILD)/5_global_place.odb
read_constraints $::env(LAYOUT_SDC)

# The partitions' chains pass through the top untouched. The top's flops
# split by the clock that reaches them.
set chain_ports {clk {scan_in[32] scan_out[32]} pclk {scan_in[33] scan_out[33]}}
set by_clock [dict create]
foreach flop [scan_flops] {
  set clocks [get_property [get_pins [$flop getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$flop getName] is reached by [llength $clocks] clocks"
  }
  dict lappend by_clock [get_name [lindex $clocks 0]] $flop
}

# A chain must not end on the first stage of a synchronizer, because its
# output would then leave the synchronizer for a port. Such a flop is moved
# back to the middle of its chain.
set bin_height 2700
set chains {}
foreach {clock ports} $chain_ports {
  if {![dict exists $by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set ordered [order_by_location [dict get $by_clock $clock] $bin_height]
  while {[string match *meta* [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] [expr {[llength $ordered] / 2}] [lindex $ordered end]]
  }
  lappend chains {*}$ports $ordered
}
stitch_chains $chains
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/6_scan_stitch
