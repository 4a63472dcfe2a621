# port_correlator ECO: a DBRu that fails its CRC keeps the stored report and
# is counted in bits [63:56] of its state word

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
read_kit_corners
read_db $::env(ECO_START)/11_finish.odb
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl

set out $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports $out/views
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] u_eco_*]] > 0} {
  error "the start database already holds ECO cells"
}

# Registers by their RTL names
# Synthesis appends the mapped flop's kind after a '$', and the database
# escapes the brackets, so both are stripped before the lookup.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$.*$} $name {} name]} {
    dict set registers $name $inst
  }
}

# Every flop is a scan flop with an inverted output only, so each register
# is taken as the complement of its value. Where the flop drives a single
# buffer, as repair leaves it on busy paths, the new gates hang on the
# buffer's output, so that the flop's own load stays as it was.
proc register_complement {name {tap 0}} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  set inst [dict get $::registers $name]
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "register $name ([[$inst getMaster] getName]) has no connected QN"
  }
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set buffered [[$buffer findITerm Y] getNet]
      if {$buffered ne "NULL"} {
        return $buffered
      }
    }
  }
  if {!$tap} {
    return $net
  }
  # The control registers stand away from the banks, so the new gates hang
  # on a buffer of their own beside the flop, which adds one input to the
  # flop's load instead of a wire to the banks.
  set tap_name eco_tap_[string map {. _ [ _ ] {}} $name]
  set box [$inst getBBox]
  set tap [gate BUFx2 $tap_name [list [$box xMin] [$box yMin]] [list A $net]]
  lappend ::taps [$::block findInst u_$tap_name]
  return $tap
}

proc find_instance {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name in the start database"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is missing or unconnected"
  }
  return [$iterm getNet]
}

proc pin_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells and nets
# A cell named u_NAME drives a new net NAME, unless its output net is given.
set added {}
set taps {}
set touched_nets {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc gate {master name location inputs {output {}}} {
  set cell [$::db findMaster ${master}_ASAP7_75t_R]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell u_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$output eq {}} {
    set output [odb::dbNet_create $::block $name]
  }
  [$inst findITerm Y] connect $output
  touch $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}

# Filler cells give way to the new cells and come back at the end.
remove_fillers

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# The DBRu write
# The write of each bank is rebuilt from registers: the read in flight
# (dbru_data, dbru_index), its commit (flight_valid, flight_speculative,
# match_oldest) and the clear after reset, which comes first.
set not_clearing [register_complement u_alloc_state.clearing 1]
set not_data [register_complement u_alloc_state.dbru_data 1]
set not_valid [register_complement u_dbru_extract.flight_valid 1]
set not_speculative [register_complement u_dbru_extract.flight_speculative 1]
set not_oldest [register_complement u_grant_window.match_oldest 1]
set not_index {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend not_index [register_complement u_alloc_state.dbru_index\[$bit\] 1]
}

set banks {}
for {set bank 0} {$bank < 2} {incr bank} {
  lappend banks [find_instance u_alloc_state.g_bank\[$bank\].u_bank.u_ram.u_ram]
}
set hint [list [expr {[[[lindex $banks 0] getBBox] xMin] - 3 * $units}] [[[lindex $banks 1] getBBox] yMin]]

set oldest [gate INVx1 eco_match_oldest $hint [list A $not_oldest]]
set speculative_lost [gate NOR2x1 eco_speculative_lost $hint [list A $not_speculative B $oldest]]
set committed [gate NOR3x1 eco_dbru_committed $hint \
  [list A $not_data B $not_valid C $speculative_lost]]
set index_odd [gate INVx1 eco_dbru_index_odd $hint [list A [lindex $not_index 0]]]
set bank_selects [list [lindex $not_index 0] $index_odd]

# The CRC result comes from the far side of the DBRu path, so one buffer
# carries it to both banks.
set crc_error [gate BUFx4 eco_crc_error $hint [list A [register_complement u_dbru_extract.flight_crc_ok 1]]]

# Report fields kept by a failing DBRu, in groups of nine or fewer so that
# no select drives a long net
set report_groups {
  {0 1 2 3 4 5 6 7 8}
  {9 10 11 12 13 14 15 16 17}
  {18 19 20 21 22 23 48 50}
}
set count_bits {56 57 58 59 60 61 62 63}

# Moves the write data pin of one bit from its old net to a new one and
# returns the old net.
proc take_write_pin {ram bit new_net} {
  set iterm [$ram findITerm wd_in\[$bit\]]
  set old_net [pin_net $ram wd_in\[$bit\]]
  $iterm disconnect
  $iterm connect $new_net
  touch $old_net
  return $old_net
}

proc near {ram bit} {
  return [list [expr {[[$ram getBBox] xMin] - 3 * $::units}] [pin_y $ram wd_in\[$bit\]]]
}

for {set bank 0} {$bank < 2} {incr bank} {
  set ram [lindex $banks $bank]
  set prefix eco_bank${bank}
  set hint [list [expr {[[$ram getBBox] xMin] - 3 * $units}] [[$ram getBBox] yMin]]

  set write [gate AND3x2 ${prefix}_dbru_write $hint \
    [list A $not_clearing B $committed C [lindex $bank_selects $bank]]]
  set failing [gate AND2x2 ${prefix}_dbru_failing $hint [list A $write B $crc_error]]

  # The parked queue update of the same word is the base, else the word read
  set equal {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set parked_address [register_complement u_alloc_state.g_bank\[$bank\].u_bank.parked_address\[$bit\]]
    lappend equal [gate XNOR2x1 ${prefix}_parked_equal$bit $hint \
      [list A $parked_address B [lindex $not_index [expr {$bit + 1}]]]]
  }
  set low_equal [gate AND4x1 ${prefix}_parked_equal_low $hint \
    [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] D [lindex $equal 3]]]
  set high_equal [gate AND4x1 ${prefix}_parked_equal_high $hint \
    [list A [lindex $equal 4] B [lindex $equal 5] C [lindex $equal 6] D [lindex $equal 7]]]
  set address_differs [gate NAND2x1 ${prefix}_parked_differs $hint [list A $low_equal B $high_equal]]
  set not_parked [register_complement u_alloc_state.g_bank\[$bank\].u_bank.parked]
  set parked_hit [gate NOR2x2 ${prefix}_parked_hit $hint [list A $not_parked B $address_differs]]

  # Report fields: the old write data unless the DBRu fails, then the base.
  # The parked word comes inverted, so its term is a NOR with the select.
  set group_index 0
  foreach group $report_groups {
    set name ${prefix}_keep$group_index
    set group_hint [near $ram [lindex $group 0]]
    set not_failing [gate INVx1 ${name}_n $group_hint [list A $failing]]
    set from_parked_n [gate NAND2x1 ${name}_parked_n $group_hint [list A $failing B $parked_hit]]
    set from_read [gate NOR2x1 ${name}_read $group_hint [list A $not_failing B $parked_hit]]
    foreach bit $group {
      set parked_word [register_complement u_alloc_state.g_bank\[$bank\].u_bank.parked_word\[$bit\]]
      set read_word [pin_net $ram rd_out\[$bit\]]
      set from_parked [gate NOR2x1 ${prefix}_kept_parked$bit [near $ram $bit] \
        [list A $parked_word B $from_parked_n]]
      set new_word [odb::dbNet_create $block ${prefix}_wdata$bit]
      set old_word [take_write_pin $ram $bit $new_word]
      gate AO221x2 ${prefix}_wdata$bit [near $ram $bit] \
        [list A1 $from_read A2 $read_word B1 $not_failing B2 $old_word C $from_parked] $new_word
    }
    incr group_index
  }

  # Failed count: each base, the parked word and the word read, is counted
  # up on its own, and the DBRu write then picks one. A count of 255 stays.
  # The parked word comes inverted, and the complement of x + 1 is the
  # complement of x minus 1, whose bits flip where those of x + 1 do.
  set parked_count {}
  set read_count {}
  foreach bit $count_bits {
    lappend parked_count [register_complement u_alloc_state.g_bank\[$bank\].u_bank.parked_word\[$bit\]]
    lappend read_count [pin_net $ram rd_out\[$bit\]]
  }
  set count_hint [near $ram 60]
  lassign $parked_count p0 p1 p2 p3 p4 p5 p6 p7
  set zeros_below [list $p0 \
    [gate OR2x2 ${prefix}_parked_zero2 $count_hint [list A $p0 B $p1]] \
    [gate OR3x1 ${prefix}_parked_zero3 $count_hint [list A $p0 B $p1 C $p2]]]
  set zero4 [gate OR4x1 ${prefix}_parked_zero4 $count_hint [list A $p0 B $p1 C $p2 D $p3]]
  lappend zeros_below $zero4 \
    [gate OR5x1 ${prefix}_parked_zero5 $count_hint [list A $p0 B $p1 C $p2 D $p3 E $p4]] \
    [gate OR3x1 ${prefix}_parked_zero6 $count_hint [list A $zero4 B $p4 C $p5]] \
    [gate OR4x1 ${prefix}_parked_zero7 $count_hint [list A $zero4 B $p4 C $p5 D $p6]]
  set parked_below_top [gate OR5x1 ${prefix}_parked_below_top $count_hint \
    [list A $zero4 B $p4 C $p5 D $p6 E $p7]]
  set parked_hold [gate NAND2x1 ${prefix}_parked_hold $count_hint [list A $crc_error B $parked_below_top]]
  set parked_carries [list [gate INVx1 ${prefix}_parked_carry0 $count_hint [list A $parked_hold]]]
  foreach zeros [lrange $zeros_below 0 end] position {1 2 3 4 5 6 7} {
    lappend parked_carries [gate NOR2x1 ${prefix}_parked_carry$position $count_hint \
      [list A $parked_hold B $zeros]]
  }

  lassign $read_count r0 r1 r2 r3 r4 r5 r6 r7
  set ones4 [gate AND4x1 ${prefix}_read_ones4 $count_hint [list A $r0 B $r1 C $r2 D $r3]]
  set ones_below [list $r0 \
    [gate AND2x2 ${prefix}_read_ones2 $count_hint [list A $r0 B $r1]] \
    [gate AND3x1 ${prefix}_read_ones3 $count_hint [list A $r0 B $r1 C $r2]] \
    $ones4 \
    [gate AND5x1 ${prefix}_read_ones5 $count_hint [list A $r0 B $r1 C $r2 D $r3 E $r4]] \
    [gate AND3x1 ${prefix}_read_ones6 $count_hint [list A $ones4 B $r4 C $r5]] \
    [gate AND4x1 ${prefix}_read_ones7 $count_hint [list A $ones4 B $r4 C $r5 D $r6]]]
  set upper_ones [gate AND4x1 ${prefix}_read_upper_ones $count_hint [list A $r4 B $r5 C $r6 D $r7]]
  set read_below_top [gate NAND2x1 ${prefix}_read_below_top $count_hint [list A $ones4 B $upper_ones]]
  set read_increment [gate AND2x2 ${prefix}_read_carry0 $count_hint [list A $crc_error B $read_below_top]]
  set read_carries [list $read_increment]
  foreach ones $ones_below position {1 2 3 4 5 6 7} {
    lappend read_carries [gate AND2x2 ${prefix}_read_carry$position $count_hint \
      [list A $read_increment B $ones]]
  }

  set keep [gate INVx1 ${prefix}_count_keep $count_hint [list A $write]]
  set count_from_parked_n [gate NAND2x1 ${prefix}_count_parked_n $count_hint [list A $write B $parked_hit]]
  set count_from_read [gate NOR2x1 ${prefix}_count_read $count_hint [list A $keep B $parked_hit]]
  foreach bit $count_bits position {0 1 2 3 4 5 6 7} {
    set parked_next_n [gate XOR2x1 ${prefix}_parked_next$bit [near $ram $bit] \
      [list A [lindex $parked_count $position] B [lindex $parked_carries $position]]]
    set read_next [gate XOR2x1 ${prefix}_read_next$bit [near $ram $bit] \
      [list A [lindex $read_count $position] B [lindex $read_carries $position]]]
    set from_parked [gate NOR2x1 ${prefix}_count_parked$bit [near $ram $bit] \
      [list A $parked_next_n B $count_from_parked_n]]
    set new_word [odb::dbNet_create $block ${prefix}_wdata$bit]
    set old_word [take_write_pin $ram $bit $new_word]
    gate AO221x2 ${prefix}_wdata$bit [near $ram $bit] \
      [list A1 $count_from_read A2 $read_next B1 $keep B2 $old_word C $from_parked] $new_word
  }
}
puts "ECO cells added: [llength $added]"

# Each new cell goes to the mean place of the pins it is wired to: the
# drivers of its inputs and the loads of its output. The new cells move
# together over a few rounds, and legalizing then takes them to free sites.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[lsearch -exact $::added $inst] >= 0} {
    return [$inst getLocation]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {$inst in $taps} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
    }
  }
}

# Placement
# Only the new cells may move: every other cell is locked while they are
# legalized into free sites, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances $added -left 1 -right 1
detailed_placement
set_placement_padding -instances $added -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing
# Every net whose pins changed loses its wires and is routed again, the
# other nets keep theirs.
set rerouted 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO nets: [llength $touched_nets], of which $rerouted lost their wires"
file delete $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
check_global_route_overflow $reports/eco_congestion.rpt

set route_options {-bottom_routing_layer M2 -top_routing_layer M6}
set drc_report $reports/eco_route_drc.rpt
detailed_route {*}$route_options -output_drc $drc_report -verbose 1
set violations [count_route_violations $drc_report]
puts "router violations: $violations"

# Fill and results
set fillers {}
foreach flavour $threshold_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
check_supply_grid
report_flavours_and_area

set report [open $reports/eco_cells.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $report [format "%-36s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
close $report

# The DEF goes out before extraction, which would drop the router's
# patches from the database.
write_db $out/port_correlator_eco.odb
write_def $out/port_correlator_eco.def
set physical_only [concat TAPCELL_ASAP7_75t_R $fillers]
write_verilog -remove_cells $physical_only $out/port_correlator_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views/port_correlator.spef
read_spef $out/views/port_correlator.spef
report_slack
