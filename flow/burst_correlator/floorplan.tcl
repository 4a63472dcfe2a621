# burst_correlator floorplan: the eight partitions in one row on the south
# edge, the top's band above them, pins in line with the partitions' pins

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_lefs
read_lef $::env(PARTITION_VIEWS)/port_correlator.lef
read_kit_liberty SS
read_liberty $::env(PARTITION_VIEWS)/port_correlator_ss.lib
read_verilog $::env(LAYOUT_NETLIST)
link_design burst_correlator
read_constraints $::env(LAYOUT_SDC)
check_constrained_endpoints

# Outline
# The pitch of the partitions is the largest whole number of M5 tracks that
# keeps the channels within 12 um, so every copy's pins land on the top's
# tracks.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster port_correlator]
set partition_width [expr {[$partition_master getWidth] / double($units)}]
set partition_height [expr {[$partition_master getHeight] / double($units)}]
set track_pitch 0.048
set partition_pitch [expr {floor(($partition_width + 12.0) / $track_pitch) * $track_pitch}]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > 12.0} {
  error "channel of $channel um is over 12 um"
}

set margin 2.16
set site_width 0.054
set row_height 0.27
set row_width [expr {7 * $partition_pitch + $partition_width}]
set core_width [expr {ceil($row_width / $site_width) * $site_width}]

# Rows: the port buffers' band on the south edge, a gap of eight rows to
# the partitions (over their 2 um halo), the partitions, and the top's band.
# The south band holds one buffer for each of a partition's 243 south pins
# (phy_* and ds_out) within the partition's pitch of 100 um, at about a
# quarter of its sites, with room for hold buffers on the PHY lanes.
set south_rows 16
set south_gap_rows 8
set band_rows 94
set partition_y [expr {$margin + ($south_rows + $south_gap_rows) * $row_height}]
set partition_rows [expr {ceil(($partition_height + 2.0) / $row_height)}]
set core_height [expr {($south_rows + $south_gap_rows + $partition_rows + $band_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Partitions
# Port n stands at position n from the west, all in one orientation.
set partitions {}
for {set port 0} {$port < 8} {incr port} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "port_correlator"} {
    error "u_port$port is not a port_correlator"
  }
  place_macro -macro_name u_port$port -location [list [expr {$margin + $port * $partition_pitch}] $partition_y] \
    -orientation R0 -exact
  lappend partitions $inst
}
set macro_halo 2.0
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width 14
check_macro_legality

# Channels hold no cells.
set channel_bottom [expr {round(($partition_y - $macro_halo) * $units)}]
set channel_top [expr {round(($partition_y + $partition_height + $macro_halo) * $units)}]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  odb::dbBlockage_create $block [[$left getBBox] xMax] $channel_bottom [[$right getBBox] xMin] $channel_top
}

# ds_in buffers
# Each partition's ds_in buffers get a fence of 20 rows straight above its
# ds_in pins, which no other cell of the top may enter: the 144 wires of
# the column leave little room there for other cells' pins.
set fence_rows 20
set fence_bottom [expr {$partition_y + $partition_rows * $row_height}]
set fence_top [expr {$fence_bottom + $fence_rows * $row_height}]
foreach inst $partitions {
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {![string match {ds_in*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {$left eq {} ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq {} ? [$box xMax] : max($right, [$box xMax])}]
  }
  set site_units [expr {round($site_width * $units)}]
  set core_left [[$block getCoreArea] xMin]
  set left [expr {$core_left + (($left - $core_left - $units) / $site_units) * $site_units}]
  set right [expr {$core_left + (($right - $core_left + $units + $site_units - 1) / $site_units) * $site_units}]
  set name ds_in_[$inst getName]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [expr {round($fence_bottom * $units)}] $right [expr {round($fence_top * $units)}]
  odb::dbGroup_create $region $name
}

# Register file
# The core-side register file gathers the 640 read-data bits of all eight
# partitions (stat_data, state_data) at the middle of the die and sends the
# configuration back. Left free, it sits just above the partitions, and those
# wires run along the band's lowest rows beside the partitions' own pin
# wires. A region in the band's upper rows moves them there.
set core_area [$block getCoreArea]
set rf_half_width 160.0
set rf_left [expr {round(([$core_area xMin] + [$core_area xMax]) / 2.0 - $rf_half_width * $units)}]
set rf_right [expr {round(([$core_area xMin] + [$core_area xMax]) / 2.0 + $rf_half_width * $units)}]
set rf_bottom [expr {round(($fence_top + 10.0) * $units)}]
set rf_region [odb::dbRegion_create $block register_file]
$rf_region setRegionType INCLUSIVE
odb::dbBox_create $rf_region $rf_left $rf_bottom $rf_right [$core_area yMax]
set rf_group [odb::dbGroup_create $rf_region register_file]
set rf_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_apb_core_regs.*} [$inst getName]]} {
    $rf_group addInst $inst
    incr rf_cells
  }
}
if {$rf_cells == 0} {
  error "no cell of u_apb_core_regs for the register file's region"
}
puts "register file region: $rf_cells cells"

# Pins
# A top port on the net of a partition pin stands straight above or below
# that pin, on the same layer. Each port's frame pins stand above its
# partition; the shared interfaces go to the middle of the north edge.
set in_line {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {$name in {clk scan_en}} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {[$box yMin] < [[$inst getBBox] yMin] + $units ? 0 : $die_height}]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
      lappend in_line $name
    }
  }
}

set middle [expr {$die_width / 2}]
set clock_x [expr {0.012 + round(($middle - 0.012) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary

for {set port 0} {$port < 8} {incr port} {
  set inst [lindex $partitions $port]
  set left [expr {[[$inst getBBox] xMin] / double($units)}]
  set right [expr {[[$inst getBBox] xMax] / double($units)}]
  set names {}
  foreach {bus width} {frame_data 64 frame_valid 1 frame_ready 1 frame_sop 2 frame_eop 2 frame_error 1 frame_alloc_id 14} {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set_io_pin_constraint -pin_names $names -region top:[format %.3f $left]-[format %.3f $right]
  lappend in_line {*}$names
}

set shared {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $in_line && $name ne "clk"} {
    lappend shared $name
  }
}
set_io_pin_constraint -pin_names $shared -region top:[format %.3f [expr {$middle - 120}]]-[format %.3f [expr {$middle + 120}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:*

write_stage $::env(LAYOUT_BUILD)/1_floorplan
