# burst_correlator well taps and row ends

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LAYOUT_BUILD)/2_grid.odb

# A tap every 25 um of row keeps every cell within the kit's 30 um reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
global_connect
check_supply_pins

write_stage $::env(LAYOUT_BUILD)/3_taps
