# burst_correlator at the 1.25 GHz speed grade, functional mode (ps, fF)
# The subsystem budgets are the 1.0625 GHz grade's share of the core period,
# rounded up to the next ps (Plan, section Budgets).

create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test logic off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The core period of the grade, which bounds the clock crossings and the
# resets in common.sdc in both modes
set core_period 800
source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean register arrival of each clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# PHY lanes, south edge
set phy_inputs [get_ports {phy_data* phy_valid* phy_start* phy_end* phy_time*}]
set_input_delay {*}$core -max 320 $phy_inputs
set_input_delay {*}$core -min 0 $phy_inputs

# Downstream pass-through
set_input_delay {*}$core -max 360 [get_ports ds_in*]
set_input_delay {*}$core -min 0 [get_ports ds_in*]
set_output_delay {*}$core -max 320 [get_ports ds_out*]
set_output_delay {*}$core -min 0 [get_ports ds_out*]

# Bandwidth map, north edge
# bwmap_ready goes back to the DBA engine across the die, so it takes the
# engine's output budget of the DBRu interface.
set bwmap_inputs [get_ports {bwmap_valid bwmap_port* bwmap_index* bwmap_entry* bwmap_last bwmap_frame bwmap_time*}]
set_input_delay {*}$core -max 400 $bwmap_inputs
set_input_delay {*}$core -min 0 $bwmap_inputs
set_output_delay {*}$core -max 441 [get_ports bwmap_ready*]
set_output_delay {*}$core -min 0 [get_ports bwmap_ready*]

# DBRu reports, north edge
set_output_delay {*}$core -max 441 [get_ports dbru_*]
set_output_delay {*}$core -min 0 [get_ports dbru_*]

# Frames, north edge
set_input_delay {*}$core -max 441 [get_ports frame_ready*]
set_input_delay {*}$core -min 0 [get_ports frame_ready*]
set frame_outputs [get_ports {frame_data* frame_valid* frame_sop* frame_eop* frame_error* frame_alloc_id*}]
set_output_delay {*}$core -max 441 $frame_outputs
set_output_delay {*}$core -min 0 $frame_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains
# Chain 33 is the top's pclk chain and takes the APB budget. The others are
# on clk and take 0.45 of the period, as the partitions' own scan ports do.
set pclk_scan_in [get_ports {scan_in[33]}]
set pclk_scan_out [get_ports {scan_out[33]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $pclk_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $pclk_scan_out]
set_input_delay {*}$core -max 360 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 360 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 $pclk_scan_in
set_input_delay {*}$apb -min 0 $pclk_scan_in
set_output_delay {*}$apb -max 5000 $pclk_scan_out
set_output_delay {*}$apb -min 0 $pclk_scan_out
