# burst_correlator scan flops in place of the plain flops

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_db $::env(LAYOUT_BUILD)/3_taps.odb

swap_scan_flops scan_en
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/4_scan_swap
