# port_correlator, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ports
# Every port gets 4 ns of the 10 ns shift period on the far side.
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
