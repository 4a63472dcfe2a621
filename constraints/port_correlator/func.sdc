# port_correlator, functional mode (ps, fF)

create_clock -name clk -period 941 [get_ports clk]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean register arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PHY lane, south edge
# The top gives the lane 376 ps and its own 20 ps of wire and buffer from the
# die pin below, which leaves 517 ps for the first register here.
set phy_inputs [get_ports {phy_data* phy_valid phy_start phy_end phy_time*}]
set_input_delay {*}$core -max 396 $phy_inputs
# The lane's hold is timed at the top against the top's mean arrival, and
# these registers can sit after it at the fast corner. The top's port
# buffer in its south band adds a little delay in front of this pin, yet
# flat timing reads hold inside the partition some 6 ps worse than alone
# (+2.6 ps flat), so the inputs are still held 20 ps longer here, beside
# the pins, where the margin costs no wire.
set_input_delay {*}$core -min -20 $phy_inputs

# Pass-through
# The top gives 423 ps in and 376 ps out, and its wire takes 30 ps from the
# north die pin and 20 ps to the south one. That leaves 460 ps into the flop
# at mid-height and 517 ps out of it.
set_input_delay {*}$core -max 453 [get_ports ds_in*]
# The same holds for the pass-through, whose port buffers stand in fences
# just above these pins and whose nets take no further cell at the top.
set_input_delay {*}$core -min -20 [get_ports ds_in*]
set_output_delay {*}$core -max 396 [get_ports ds_out*]
set_output_delay {*}$core -min 0 [get_ports ds_out*]

# Ports to and from top registers
# A register path between the top and the partition gives 0.45 of the period
# (423 ps) to the top's side, and the other 490 ps after uncertainty to ours.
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
set_input_delay {*}$core -max 423 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

set top_outputs [get_ports {
  sched_ready
  dbru_valid dbru_index* dbru_bufocc* dbru_status*
  stat_data*
  state_ack state_data*
  frame_data* frame_valid frame_sop* frame_eop* frame_error frame_alloc_id*
  scan_out*
}]
set_output_delay {*}$core -max 423 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs
