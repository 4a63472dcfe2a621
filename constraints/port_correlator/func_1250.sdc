# port_correlator at the 1.25 GHz speed grade, functional mode (ps, fF)
# The budgets are those of the 1.0625 GHz grade derived again for an 800 ps
# core clock (Plan, section Budgets); scan shift and the shared settings
# are the other grade's.

create_clock -name clk -period 800 [get_ports clk]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean register arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PHY lane, south edge
# The top gives the lane 320 ps and its own 20 ps of wire and buffer from the
# die pin below, which leaves 432 ps for the first register here.
set phy_inputs [get_ports {phy_data* phy_valid phy_start phy_end phy_time*}]
set_input_delay {*}$core -max 340 $phy_inputs
# Hold as in the other grade: the inputs are held 20 ps longer here, beside
# the pins, for flat timing's few ps of extra hold inside the partition.
set_input_delay {*}$core -min -20 $phy_inputs

# Pass-through
# The top gives 360 ps in and 320 ps out, and its wire takes 30 ps from the
# north die pin and 20 ps to the south one. That leaves 382 ps into the flop
# at mid-height and 432 ps out of it.
set_input_delay {*}$core -max 390 [get_ports ds_in*]
set_input_delay {*}$core -min -20 [get_ports ds_in*]
set_output_delay {*}$core -max 340 [get_ports ds_out*]
set_output_delay {*}$core -min 0 [get_ports ds_out*]

# Ports to and from top registers
# A register path between the top and the partition gives 0.45 of the period
# (360 ps) to the top's side, and the other 412 ps after uncertainty to ours.
set top_inputs [get_ports {
  rst_n
  sched_valid sched_index* sched_entry* sched_last
  pon_time* pon_frame
  cfg_guard* cfg_phy_latency* cfg_fec_ratio*
  dbru_ready
  stat_read stat_addr*
  state_req state_index*
  frame_ready
  scan_in*
}]
set_input_delay {*}$core -max 360 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

set top_outputs [get_ports {
  sched_ready
  dbru_valid dbru_index* dbru_bufocc* dbru_status*
  stat_data*
  state_ack state_data*
  frame_data* frame_valid frame_sop* frame_eop* frame_error frame_alloc_id*
  scan_out*
}]
set_output_delay {*}$core -max 360 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs
