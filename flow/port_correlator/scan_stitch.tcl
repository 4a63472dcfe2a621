# port_correlator four scan chains, stitched by location

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_db $::env(LAYOUT_BUILD)/5_global_place.odb

# Each chain takes one quarter of the flops, west to east, and runs down and
# back up its band so that it starts and ends near the north scan pins.
set chain_count 4
set bin_height 2700
set chains {}
set chain 0
foreach band [split_into_bands [scan_flops] $chain_count] {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" [order_by_location $band $bin_height]
  incr chain
}
stitch_chains $chains
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/6_scan_stitch
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(LAYOUT_BUILD)/6_scan_stitch.v
