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

# A place 3 um out from a register file's pin edge: the west edge of bank 0,
# the east edge of bank 1, which is mirrored
proc pin_side {ram} {
  set box [$ram getBBox]
  if {[$ram getOrient] eq "MY"} {
    return [expr {[$box xMax] + 3 * $::units}]
  }
  return [expr {[$box xMin] - 3 * $::units}]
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

# Each bank keeps bits [31:0] of its words in one register file and bits
# [63:32] in the other, and a row holds two words, the even one in columns
# [31:0].
set banks {}
for {set bank 0} {$bank < 2} {incr bank} {
  set slices {}
  for {set slice 0} {$slice < 2} {incr slice} {
    lappend slices [find_instance u_alloc_state.g_bank\[$bank\].u_bank.u_ram.g_slice\[$slice\].u_ram.u_ram]
  }
  lappend banks $slices
}
set hint [list [pin_side [lindex $banks 0 0]] [[[lindex $banks 0 1] getBBox] yMin]]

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

# Moves the write data of one bit, both column pins of its register file
# and the bypass register's input, from its old net to a new one, and
# returns the old net.
proc take_write_data {bank ram bit new_net} {
  set column [expr {$bit % 32}]
  set iterms [list [$ram findITerm wdata_in\[$column\]] [$ram findITerm wdata_in\[[expr {$column + 32}]\]]]
  set bypass u_alloc_state.g_bank\[$bank\].u_bank.bypass_word\[$bit\]
  if {![dict exists $::registers $bypass]} {
    error "no register $bypass in the start database"
  }
  lappend iterms [[dict get $::registers $bypass] findITerm D]
  set old_net {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    if {$old_net eq {}} {
      set old_net $net
    }
    $iterm disconnect
    $iterm connect $new_net
    touch $net
  }
  return $old_net
}

# The register file of a bit, and its read data of the even and the odd word
proc ram_of {slices bit} {
  return [lindex $slices [expr {$bit / 32}]]
}

proc even_data {slices bit} {
  return [pin_net [ram_of $slices $bit] rdata_out\[[expr {$bit % 32}]\]]
}

proc odd_data {slices bit} {
  return [pin_net [ram_of $slices $bit] rdata_out\[[expr {$bit % 32 + 32}]\]]
}

proc near {slices bit} {
  set ram [ram_of $slices $bit]
  return [list [pin_side $ram] [pin_y $ram wdata_in\[[expr {$bit % 32 + 16}]\]]]
}

for {set bank 0} {$bank < 2} {incr bank} {
  set slices [lindex $banks $bank]
  set prefix eco_bank${bank}
  set hint [list [pin_side [lindex $slices 1]] [[[lindex $slices 1] getBBox] yMin]]

  set write [gate AND3x2 ${prefix}_dbru_write $hint \
    [list A $not_clearing B $committed C [lindex $bank_selects $bank]]]

  # The base is the bypass register when the read met a write of its word,
  # else the word read, from the column of the even or the odd address. Its
  # selects come from registers alone, ahead of the DBRu write, so that the
  # write is the last term of every new gate.
  set not_hit [register_complement u_alloc_state.g_bank\[$bank\].u_bank.bypass_hit 1]
  set not_odd [register_complement u_alloc_state.g_bank\[$bank\].u_bank.u_ram.read_odd 1]
  set hit [gate INVx3 ${prefix}_bypass_hit $hint [list A $not_hit]]
  set odd [gate INVx2 ${prefix}_read_odd $hint [list A $not_odd]]
  set from_even_word [gate NOR2x2 ${prefix}_even_word $hint [list A $hit B $odd]]
  set from_odd_word [gate NOR2x2 ${prefix}_odd_word $hint [list A $hit B $not_odd]]
  set failing_even [gate AND2x2 ${prefix}_failing_even $hint [list A $crc_error B $from_even_word]]
  set failing_odd [gate AND2x2 ${prefix}_failing_odd $hint [list A $crc_error B $from_odd_word]]
  set failing_bypass [gate AND2x2 ${prefix}_failing_bypass $hint [list A $crc_error B $hit]]

  # Report fields: the old write data unless the DBRu fails, then the base.
  # The bypass word comes inverted, so its term is a NOR with the select.
  set group_index 0
  foreach group $report_groups {
    set name ${prefix}_keep$group_index
    set group_hint [near $slices [lindex $group 0]]
    set not_failing [gate NAND2x2 ${name}_n $group_hint [list A $write B $crc_error]]
    set from_even [gate AND2x4 ${name}_even $group_hint [list A $write B $failing_even]]
    set from_odd [gate AND2x4 ${name}_odd $group_hint [list A $write B $failing_odd]]
    set from_bypass_n [gate NAND2x2 ${name}_bypass_n $group_hint [list A $write B $failing_bypass]]
    foreach bit $group {
      set bypass_word [register_complement u_alloc_state.g_bank\[$bank\].u_bank.bypass_word\[$bit\]]
      set from_bypass [gate NOR2x1 ${prefix}_kept_bypass$bit [near $slices $bit] \
        [list A $bypass_word B $from_bypass_n]]
      set new_word [odb::dbNet_create $block ${prefix}_wdata$bit]
      set old_word [take_write_data $bank [ram_of $slices $bit] $bit $new_word]
      set kept [gate AO222x2 ${prefix}_kept$bit [near $slices $bit] \
        [list A1 $from_even A2 [even_data $slices $bit] B1 $from_odd B2 [odd_data $slices $bit] \
          C1 $not_failing C2 $old_word]]
      gate OR2x2 ${prefix}_wdata$bit [near $slices $bit] [list A $kept B $from_bypass] $new_word
    }
    incr group_index
  }

  # Failed count: the base's count, one up if the DBRu fails and the count
  # is below 255, goes to the write of a DBRu, and any other write keeps its
  # data.
  set base_count {}
  set count_hint [near $slices 60]
  foreach bit $count_bits {
    set bypass_bit [gate INVx1 ${prefix}_bypass_bit$bit [near $slices $bit] \
      [list A [register_complement u_alloc_state.g_bank\[$bank\].u_bank.bypass_word\[$bit\]]]]
    lappend base_count [gate AO222x2 ${prefix}_base_count$bit [near $slices $bit] \
      [list A1 $hit A2 $bypass_bit B1 $from_odd_word B2 [odd_data $slices $bit] \
        C1 $from_even_word C2 [even_data $slices $bit]]]
  }
  lassign $base_count r0 r1 r2 r3 r4 r5 r6 r7
  set ones4 [gate AND4x1 ${prefix}_count_ones4 $count_hint [list A $r0 B $r1 C $r2 D $r3]]
  set ones_below [list $r0 \
    [gate AND2x2 ${prefix}_count_ones2 $count_hint [list A $r0 B $r1]] \
    [gate AND3x1 ${prefix}_count_ones3 $count_hint [list A $r0 B $r1 C $r2]] \
    $ones4 \
    [gate AND5x1 ${prefix}_count_ones5 $count_hint [list A $r0 B $r1 C $r2 D $r3 E $r4]] \
    [gate AND3x1 ${prefix}_count_ones6 $count_hint [list A $ones4 B $r4 C $r5]] \
    [gate AND4x1 ${prefix}_count_ones7 $count_hint [list A $ones4 B $r4 C $r5 D $r6]]]
  set upper_ones [gate AND4x1 ${prefix}_count_upper_ones $count_hint [list A $r4 B $r5 C $r6 D $r7]]
  set below_top [gate NAND2x1 ${prefix}_count_below_top $count_hint [list A $ones4 B $upper_ones]]
  set increment [gate AND2x2 ${prefix}_count_carry0 $count_hint [list A $crc_error B $below_top]]
  set carries [list $increment]
  foreach ones $ones_below position {1 2 3 4 5 6 7} {
    lappend carries [gate AND2x2 ${prefix}_count_carry$position $count_hint \
      [list A $increment B $ones]]
  }

  set keep [gate INVx2 ${prefix}_count_keep $count_hint [list A $write]]
  foreach bit $count_bits position {0 1 2 3 4 5 6 7} {
    set next [gate XOR2x1 ${prefix}_count_next$bit [near $slices $bit] \
      [list A [lindex $base_count $position] B [lindex $carries $position]]]
    set new_word [odb::dbNet_create $block ${prefix}_wdata$bit]
    set old_word [take_write_data $bank [ram_of $slices $bit] $bit $new_word]
    gate AO22x2 ${prefix}_wdata$bit [near $slices $bit] \
      [list A1 $write A2 $next B1 $keep B2 $old_word] $new_word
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
# The frozen floorplan keeps a band on the pin side of each state bank free
# of cells, for the banks' pin wires and for these gates, and the bands are
# lifted here.
# Only the new cells may move: every other cell is locked while they are
# legalized into free sites, and placed again afterwards.
set bands [$block getBlockages]
if {[llength $bands] != 2} {
  error "expected the two placement blockages of the state banks' bands, found [llength $bands]"
}
foreach band $bands {
  odb::dbBlockage_destroy $band
}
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
