# burst_correlator settings shared by both modes (ps, fF)

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
# Outputs see 10 fF, the wire towards blocks across the die.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock crossings
# pclk and clk are asynchronous, and every path between them ends at a
# synchronizer or at a word that the APB handshake holds still until the
# synchronized request or acknowledge has arrived. The bound of one core period
# of the grade (core_period, which each mode's file sets) keeps the bits of
# such a word within one capture cycle of each other. Hold is dropped because
# the handshake keeps the word stable over the capturing edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# rst_n and presetn are asserted asynchronously and released through the reset
# synchronizers, so only their delay to the synchronizers (and, with test_mode,
# to the registers that the bypass reaches) is bounded, and hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
