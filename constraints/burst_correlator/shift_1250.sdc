# burst_correlator at the 1.25 GHz speed grade, scan shift mode (ps, fF)
# The same as the other grade's shift mode but for the core period that
# bounds the clock crossings and the resets.

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift on, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The core period of the grade, which bounds the clock crossings and the
# resets in common.sdc in both modes
set core_period 800
source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ports
# Every port gets 4 ns of the 10 ns shift period on the far side, on the
# clock of the chain or interface behind it.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[33]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[33]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $apb_inputs [get_ports {scan_en test_mode rst_n presetn}]]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
