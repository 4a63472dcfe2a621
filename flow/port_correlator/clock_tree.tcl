# port_correlator clock tree and repair at the slow and fast corners

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
read_kit_corners
read_db $::env(LAYOUT_BUILD)/7_detail_place.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

# Tree settings
# Clock wires are priced on M5, where the tree's upper levels run, rather
# than at the platform's estimate, which is about three times too resistive.
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF?Qx4*}
# The kit's delay cells fall under *xp* but are freed for hold repair alone,
# as at the top.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Port buffers
buffer_ports
detailed_placement

# Tree
set memory_branches [detach_memory_gates clk]
set memory_clock_pins [memory_pins_of $memory_branches]
set clock_tree_options {
  -root_buf BUFx24_ASAP7_75t_L
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}
set clock_skew_limit 30
set clock_slew_limit 50
layout_hook clock_tree_options
clock_tree_synthesis {*}$clock_tree_options
estimate_parasitics -placement

# Memories on the tree
# Each memory's clock pin is aimed 60 ps ahead of the registers' mean, to
# cover its 50 ps input hold and give the read path as much. Its gate and
# buffer come ahead of that, so the gate's clock pin goes on a tree net
# about 100 ps ahead of the mean. The tree nets within 40 um do not always
# reach that, and a wider reach pulled the registers apart instead.
attach_memory_gates $memory_branches clk clk ss 60 45 40 BUFx16f_ASAP7_75t_L
detailed_placement

# Scan hops within a clock leaf
# The chains were stitched by location before the tree existed, so many
# hops cross from one leaf to another and take hold cells for the skew.
foreach chain {0 1 2 3} {
  stitch_by_clock_leaf "scan_in\[$chain\]"
}

# Port budgets follow the tree
# The reference register of the port budgets is picked from the arrivals
# when the constraints are read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(LAYOUT_SDC)
report_clock_arrivals clk {ss ff} $memory_clock_pins
report_clock_pin_slew clk
report_slack

# Repair
repair_design
repair_timing -setup -setup_margin 10

# Scan enable
# Case analysis holds scan_en in the functional constraints, so repair
# leaves its net alone, yet the same net must meet its slew limit in shift
# mode. It is repaired here with the case lifted, with a margin for the
# routed wire.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# Hold is repaired to the constraints' own uncertainty and no further, and
# hold cells must leave 20 ps of setup. A margin of 10 ps here padded about
# 500 ends that met hold. Flat timing of release 3.0 found no hold path into
# or inside a partition under 9.9 ps, where the partition alone read 4.1 ps,
# so no margin is owed to it.
unset_dont_use $hold_delay_cells
set hold_repair_options {-hold_margin 0 -setup_margin 20}
layout_hook hold_repair_options
repair_timing -hold {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_supply_grid

estimate_parasitics -placement
report_clock_arrivals clk {ss ff} $memory_clock_pins
report_clock_pin_slew clk
report_slack
report_flavours_and_area

write_stage $::env(LAYOUT_BUILD)/8_clock_tree
