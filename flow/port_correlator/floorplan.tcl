# port_correlator floorplan: outline, macros, pass-through fence and pins

source flow/common/kit.tcl
source flow/common/checks.tcl
read_kit_lefs
read_kit_liberty SS
read_verilog $::env(LAYOUT_NETLIST)
link_design port_correlator
read_constraints $::env(LAYOUT_SDC)
check_constrained_endpoints

# Outline
# The core is 1556 sites by 512 rows (84.024 x 138.24 um), inside a 2.16 um
# margin. The margin is a whole number of rows and of M4 and M5 tracks, so
# core coordinates keep the track grid of the die.
set margin 2.16
set core_width 84.024
set core_height 138.24
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# The kit's memories have every signal pin on their west edge. The west
# column is mirrored so that its pins face east into the logic, and the
# east column faces west. Origins are multiples of 0.048 um in y so that
# the M4 pins sit on M4 tracks.
proc macros_of {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *${unit}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set schedule_banks [macros_of sched_store fakeram_256x64]
set state_files [macros_of alloc_state fakeregfile_128x64]
set frame_buffer [macros_of frame_stage fakeregfile_128x64]
if {[llength $schedule_banks] != 2 || [llength $state_files] != 4 || [llength $frame_buffer] != 1} {
  error "expected 2 schedule banks, 4 state bank register files and 1 frame buffer, found\
    [llength $schedule_banks], [llength $state_files] and [llength $frame_buffer]"
}

# A memory stacked on another stands 0.096 um (two M4 tracks) above it: its
# lowest pin is 0.048 um from its edge, and the lower memory's obstruction
# counts as wide metal, which needs 0.072 um of space.
#
# The state banks stand back to back at mid-height where the two SRAMs of
# a single-port bank stood, each bank's two register files (the low and
# the high half of the word) stacked. Bank 0 faces west into the logic and
# bank 1, mirrored, faces east into the strip, so the rows above and below
# the pair join the two sides, as they did around the SRAMs. The pair is
# 16.824 um wide, 0.104 um between the banks. Bank 0's x origin keeps the
# SRAMs' alignment to the M3 and M5 tracks, in steps of 0.144 um, and bank
# 1, mirrored, the frame buffer's (a multiple of 0.144 um in die
# coordinates), since 8 nm off it left 558 router violations at the pins,
# and each pin edge
# stands inside a 0.57 um gcell with most of that gcell in the halo, so that
# its M2 and M4 tracks serve the pins: with the gcell mostly memory, M6
# alone, edges at the pins overflowed.
set west_x $margin
set state_west_x [expr {$margin + 50.144}]
set state_east_x [expr {$state_west_x + 8.36 + 0.104}]
set state_bottom [expr {$margin + 36.48}]
set placements [list \
  [lindex $schedule_banks 0] $west_x $margin MY \
  [lindex $schedule_banks 1] $west_x [expr {$margin + 42.096}] MY \
  [lindex $frame_buffer 0] $west_x [expr {$margin + 84.192}] MY]
foreach {file x y orientation} [list \
  [lindex $state_files 0] $state_west_x $state_bottom R0 \
  [lindex $state_files 1] $state_west_x [expr {$state_bottom + 33.696}] R0 \
  [lindex $state_files 2] $state_east_x $state_bottom MY \
  [lindex $state_files 3] $state_east_x [expr {$state_bottom + 33.696}] MY] {
  lappend placements $file $x $y $orientation
}
set state_top [expr {$state_bottom + 2 * 33.6 + 0.096}]
set state_right [expr {$state_east_x + 8.36}]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Rows stop 2 um short of every macro.
set macro_halo 2.0
foreach {inst x y orientation} $placements {
  set halo [expr {int($macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macro_legality

# The register files have a pin every three M4 tracks, twice as dense as
# the SRAMs. A 3 um band beyond the halo on each bank's pin side, from the
# row end caps on, holds no cells, so that the pins' wires can leave. The
# late ECO lifts the bands and puts its gates there, beside the write data
# pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_band 3.0
set band_gap [expr {$macro_halo + 0.5}]
foreach {left right} [list \
  [expr {$state_west_x - $band_gap - $pin_band}] [expr {$state_west_x - $band_gap}] \
  [expr {$state_right + $band_gap}] [expr {$state_right + $band_gap + $pin_band}]] {
  odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($state_bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($state_top * $units)}]
}

# Pass-through fence
# The ds_pass registers sit at mid-height of the strip east of the state
# banks, so each half of the 144-bit path spans half the partition. 36 rows
# across the strip, east of bank 1's band, hold the 144 scan flops at about
# half full.
set strip_left [expr {$state_right + $macro_halo}]
set strip_right [expr {$margin + $core_width}]
set row_height 0.27
set fence_rows 36
set middle_row [expr {round($core_height / $row_height) / 2}]
set fence_bottom [expr {$margin + ($middle_row - $fence_rows / 2) * $row_height}]
set fence_top [expr {$fence_bottom + $fence_rows * $row_height}]
set fence [odb::dbRegion_create $block ds_pass_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round(($state_right + $band_gap + $pin_band) * $units)}] [expr {round($fence_bottom * $units)}] \
  [expr {round($strip_right * $units)}] [expr {round($fence_top * $units)}]
set fence_group [odb::dbGroup_create $fence ds_pass_registers]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match *ds_pass* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $fence_group addInst $inst
    incr fenced
  }
}
if {$fenced != 144} {
  error "expected 144 ds_pass registers for the fence, found $fenced"
}

# Pins
# Every port belongs to one interface group. The pass-through pins are
# placed one by one so that ds_in[k] stands straight above ds_out[k].
set pin_groups {
  north_west   {top:2.2-20.0}  {sched_* pon_* cfg_*}
  north_centre {top:22.0-62.0} {dbru_* frame_* stat_* state_*}
  north_test   {top:62.4-68.6} {scan_* rst_n}
  south_centre {bottom:22.0-50.0} {phy_*}
}

set track_pitch 0.048
set track_offset 0.012
set clock_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary

set pass_pitch [expr {2 * $track_pitch}]
set pass_width [expr {143 * $pass_pitch}]
set pass_start [expr {($strip_left + $strip_right - $pass_width) / 2}]
set pass_start [expr {$track_offset + round(($pass_start - $track_offset) / $track_pitch) * $track_pitch}]
for {set bit 0} {$bit < 144} {incr bit} {
  set x [expr {$pass_start + $bit * $pass_pitch}]
  place_pin -pin_name "ds_in\[$bit\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "ds_out\[$bit\]" -layer M5 -location [list $x 0] -force_to_die_boundary
}

set grouped {clk ds_in* ds_out*}
foreach {group region patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "pin group $group matches no port"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend grouped {*}$patterns
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set matched 0
  foreach pattern $grouped {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    error "port $name belongs to no pin group"
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:*

# Pins of the 1.25 GHz grade
# The pin placer orders pins within a group by the netlist it places, so
# the faster grade's netlist moved 341 of 758 pins along their edge. That
# grade takes every pin's layer and shape from the other grade's floorplan
# instead, so that both abstracts have the same pins.
if {$grade eq "1250"} {
  set source [open $::env(LAYOUT_PIN_DEF)]
  set text [read $source]
  close $source
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> def_units]} {
    error "$::env(LAYOUT_PIN_DEF) gives no distance units"
  }
  set scale [expr {double($units) / $def_units}]
  set pin_pattern {- (\S+) \+ NET \S+ [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set pins_section [lindex [regexp -inline {PINS \d+ ;.*?END PINS} $text] 0]
  set copied 0
  foreach {all name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- $pin_pattern $pins_section] {
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(LAYOUT_PIN_DEF) is no port here"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set layer [[$block getTech] findLayer $layer_name]
    odb::dbBox_create $bpin $layer [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "copied $copied pins from $::env(LAYOUT_PIN_DEF) for [llength [$block getBTerms]] ports"
  }
  puts "pins copied from $::env(LAYOUT_PIN_DEF): $copied"
}

write_stage $::env(LAYOUT_BUILD)/1_floorplan
