# Floorplan and scan targets of a placed level: openroad -exit with
# CHECK_LEVEL (port_correlator or burst_correlator), CHECK_DEF and, for the
# top, CHECK_LEFS (the partition's abstract)

source flow/common/kit.tcl
read_kit_lefs
foreach lef [split [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]] {
  if {$lef ne {}} {
    read_lef $lef
  }
}
set level $::env(CHECK_LEVEL)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set passes {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc pass {message} {
  global passes
  lappend passes $message
}

proc microns {value} {
  global units
  return [expr {$value / $units}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {value expected tolerance} {
  return [expr {abs($value - $expected) <= $tolerance}]
}

set core [$block getCoreArea]
lassign [box_microns $core] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc check_utilization {low high} {
  global cells macros core_width core_height
  set cell_area [area_of $cells]
  set macro_area [area_of $macros]
  set spare_area [area_of [lmap cell $cells {expr {[string match spare_* [$cell getName]] ? $cell : [continue]}}]]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set without [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_width * $core_height)}]
  set figures [format "%.1f%% (cells and taps %.0f um2 with %.0f um2 of spare cells, macros %.0f um2,\
    core %.0f um2), %.1f%% without the spare cells" \
    $utilization $cell_area $spare_area $macro_area [expr {$core_width * $core_height}] $without]
  if {$utilization > $high || $utilization < $low} {
    fail "utilization $figures is outside $low% to $high%"
  } else {
    pass "utilization $figures"
  }
}

# Routing layers, in the layout and in the flow's settings
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unknown routing layer $name"
  }
  return $number
}

proc check_layers {flow_folder signal_top supply_top} {
  global block
  foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    set limit [expr {$signal ? $signal_top : $supply_top}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > $limit} {
          fail "pin [$bterm getName] is on $layer, above M$limit"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > $supply_top} {
          fail "supply net [$net getName] has a wire on [$layer getName], above M$supply_top"
        }
      }
    }
  }
  set settings 0
  foreach script [glob $flow_folder/*.tcl] {
    set text [read [set file [open $script]]]
    close $file
    foreach {line signal_layers} [regexp -all -inline -line {set_routing_layers\s.*-signal\s+(\S+)} $text] {
      incr settings
      set highest [lindex [split $signal_layers -] end]
      if {[layer_number $highest] > $signal_top} {
        fail "[file tail $script] routes signals up to $highest, above M$signal_top"
      }
    }
    foreach {line clock_layers} [regexp -all -inline -line {set_routing_layers\s.*-clock\s+(\S+)} $text] {
      set highest [lindex [split $clock_layers -] end]
      if {[layer_number $highest] > $signal_top} {
        fail "[file tail $script] routes clocks up to $highest, above M$signal_top"
      }
    }
  }
  if {$settings == 0} {
    fail "no set_routing_layers found in $flow_folder"
  } else {
    pass "routing layers: signals up to M$signal_top in $settings settings and in the pins, supplies up to M$supply_top"
  }
}

# Pins by interface: each pattern's pins on one edge, within an x range in
# die coordinates.
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_microns $box]
    }
  }
  if {$boxes eq {}} {
    return {}
  }
  lassign [lindex $boxes 0] left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc pin_edge {x y} {
  global die_left die_bottom die_right die_top
  set distances [list [expr {$y - $die_bottom}] bottom [expr {$die_top - $y}] top \
    [expr {$x - $die_left}] left [expr {$die_right - $x}] right]
  set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $nearest
}

proc check_pin_sides {rules} {
  global block
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set place [pin_place $bterm]
    if {$place eq {}} {
      fail "pin $name is not placed"
      continue
    }
    lassign $place x y
    set rule {}
    foreach {pattern edge low high} $rules {
      if {[string match $pattern $name]} {
        set rule [list $edge $low $high]
        break
      }
    }
    if {$rule eq {}} {
      fail "pin $name belongs to no interface of the floorplan"
      continue
    }
    lassign $rule edge low high
    set actual [pin_edge $x $y]
    if {$actual ne $edge || $x < $low || $x > $high} {
      fail [format "pin %s at (%.2f, %.2f) on the %s edge, expected %s between x = %.1f and %.1f" \
        $name $x $y $actual $edge $low $high]
    }
    incr counted
  }
  pass "pin sides: $counted signal pins checked"
}

# Scan chains: from each scan_in port through SI and QN to its scan_out port.
# Repair may have put buffers between one stage and the next, or hung a scan
# input behind a functional inverter and a second one of its own, so the walk
# counts inversions and keeps the nets reached after an even number.
proc buffered_nets {net} {
  set entries [list [list $net 0]]
  set index 0
  while {$index < [llength $entries] && $index < 256} {
    lassign [lindex $entries $index] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      set entry [list $next [expr {$inverted ^ $flip}]]
      if {$next ne "NULL" && $entry ni $entries} {
        lappend entries $entry
      }
    }
    incr index
  }
  set nets {}
  foreach entry $entries {
    lassign $entry reached inverted
    if {!$inverted} {
      lappend nets $reached
    }
  }
  return $nets
}

proc net_loads {net pin_name} {
  set loads {}
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

proc trace_chain {in_port out_port} {
  global block
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$in_port is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  while 1 {
    set loads [net_loads $net SI]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "net [$net getName] feeds [llength $loads] scan inputs"
    }
    set flop [[lindex $loads 0] getInst]
    if {$flop in $flops} {
      error "chain from $in_port loops at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$flop getName]/QN drives nothing"
    }
  }
  if {![reaches_port $net $out_port]} {
    error "chain from $in_port ends at [$net getName], not at $out_port"
  }
  return $flops
}

proc check_scan_chains {chains balanced} {
  global block
  set flops_in_design {}
  set plain {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      if {[$master isSequential]} {
        lappend spare_flops [$inst getName]
      }
    } elseif {[string match SDF* [$master getName]]} {
      lappend flops_in_design [$inst getName]
    } elseif {[regexp {^DFF} [$master getName]]} {
      lappend plain [$inst getName]
    }
  }
  set counts {}
  set seen {}
  foreach {in_port out_port} $chains {
    if {[catch {trace_chain $in_port $out_port} flops]} {
      fail "scan chain $in_port: $flops"
      continue
    }
    lappend counts [llength $flops]
    foreach flop $flops {
      lappend seen [$flop getName]
    }
  }
  set on_chain [dict create]
  foreach name $seen {
    dict set on_chain $name 1
  }
  foreach name $spare_flops {
    if {[dict exists $on_chain $name]} {
      fail "spare flop $name is on a scan chain"
    }
  }
  set unchained 0
  foreach name $flops_in_design {
    if {![dict exists $on_chain $name]} {
      incr unchained
    }
  }
  if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
  }
  if {$balanced && $counts ne {} && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "scan chains are unbalanced: $counts flops"
  }
  pass "scan chains: [expr {[llength $chains] / 2}] chains of $counts flops, [llength $plain] flops without scan,\
    [llength $spare_flops] spare flops on none"
  return $plain
}

# Spare groups: whole, fixed, inputs on their own tie cell and outputs open.
# Returns the groups' boxes in microns.
set spare_kinds {nand2_0 nand2_1 nor2 aoi21 tie oai21 inv_0 inv_1 buf flop}

proc check_spare_groups {low_count high_count} {
  global block cells spare_kinds
  set groups [dict create]
  foreach cell $cells {
    if {[regexp {^spare_(g\d+)_(\w+)$} [$cell getName] -> group kind]} {
      dict lappend groups $group [list $kind $cell]
    }
  }
  set design 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {![string match spare_* [$cell getName]] && ![string match TAPCELL* $master] && ![string match FILLER* $master]} {
      incr design
    }
  }
  set spares 0
  set boxes [dict create]
  dict for {group members} $groups {
    set kinds [lsort [lmap member $members {lindex $member 0}]]
    set expected [lsort [concat $spare_kinds [expr {"xor" in $kinds ? "xor" : "xnor"}]]]
    if {$kinds ne $expected} {
      fail "spare group $group holds $kinds, expected $expected"
    }
    set tie_net {}
    foreach member $members {
      lassign $member kind cell
      if {$kind eq "tie"} {
        set tie_net [[$cell findITerm L] getNet]
      }
    }
    set box {}
    foreach member $members {
      lassign $member kind cell
      incr spares
      if {[$cell getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare cell [$cell getName] is [$cell getPlacementStatus], not fixed"
      }
      foreach iterm [$cell getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
          if {$tie_net eq {} || $tie_net eq "NULL" || $net ne $tie_net} {
            fail "spare pin [$cell getName]/[[$iterm getMTerm] getName] is not on its group's tie cell"
          }
        } elseif {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "spare output [$cell getName]/[[$iterm getMTerm] getName] drives net [$net getName]"
        }
      }
      lassign [box_microns [$cell getBBox]] left bottom right top
      if {$box eq {}} {
        set box [list $left $bottom $right $top]
      } else {
        lassign $box box_left box_bottom box_right box_top
        set box [list [expr {min($box_left, $left)}] [expr {min($box_bottom, $bottom)}] \
          [expr {max($box_right, $right)}] [expr {max($box_top, $top)}]]
      }
    }
    dict set boxes $group $box
  }
  set share [expr {$design > 0 ? 100.0 * $spares / ($design + $spares) : 0.0}]
  set figures [format "%d spare cells in %d groups, %.2f%% of %d cells with the design's %d" \
    $spares [dict size $groups] $share [expr {$design + $spares}] $design]
  if {$spares < $low_count || $spares > $high_count} {
    fail "$figures, outside $low_count to $high_count spare cells"
  } else {
    pass $figures
  }
  return $boxes
}

proc distance_to_box {x y box} {
  lassign $box left bottom right top
  set dx [expr {max($left - $x, 0.0, $x - $right)}]
  set dy [expr {max($bottom - $y, 0.0, $y - $top)}]
  return [expr {hypot($dx, $dy)}]
}

# Every register and every memory signal pin has a spare group within reach.
proc check_spare_reach {boxes reach} {
  global cells macros
  set points {}
  foreach cell $cells {
    if {[[$cell getMaster] isSequential] && ![string match spare_* [$cell getName]]} {
      lassign [box_microns [$cell getBBox]] left bottom right top
      lappend points "register [$cell getName]" [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
    }
  }
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [box_microns [$iterm getBBox]] left bottom right top
      lappend points "pin [$macro getName]/[[$iterm getMTerm] getName]" [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
    }
  }
  set worst 0.0
  set worst_name {}
  set beyond 0
  foreach {name x y} $points {
    set nearest {}
    dict for {group box} $boxes {
      set distance [distance_to_box $x $y $box]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {}} {
      set nearest inf
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
    if {$nearest > $reach} {
      incr beyond
      if {$beyond <= 3} {
        fail [format "%s has no spare group within %.1f um (nearest %.1f um)" $name $reach $nearest]
      }
    }
  }
  if {$beyond > 3} {
    fail "[expr {$beyond - 3}] more registers or memory pins have no spare group within $reach um"
  }
  if {$beyond == 0} {
    pass [format "spare reach: %d registers and memory pins, each within %.1f um of a group (farthest %.1f um, %s)" \
      [expr {[llength $points] / 3}] $reach $worst $worst_name]
  }
}

# Keep-outs: no cell and no row within the halo of a macro
proc check_keepouts {halo} {
  global block macros cells units
  set halo_units [expr {round($halo * $units) - 1}]
  set offenders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_units}]
    set bottom [expr {[$box yMin] - $halo_units}]
    set right [expr {[$box xMax] + $halo_units}]
    set top [expr {[$box yMax] + $halo_units}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $right && [$cell_box xMax] > $left &&
          [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
        lappend offenders "[$cell getName] by [$macro getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $right && [$row_box xMax] > $left &&
          [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
        lappend offenders "row [$row getName] by [$macro getName]"
      }
    }
  }
  if {$offenders ne {}} {
    fail "[llength $offenders] cells or rows inside a $halo um macro keep-out, such as [lrange $offenders 0 2]"
  } else {
    pass "keep-outs: nothing within $halo um of the [llength $macros] macros"
  }
}

if {$level eq "port_correlator"} {
  set flow_folder flow/port_correlator

  # Outline: about 84 x 134 um, taller than wide by about 1.6
  set aspect [expr {$core_height / $core_width}]
  if {![near $core_width 84.0 1.0] || ![near $core_height 138.24 1.0] || ![near $aspect 1.6 0.05]} {
    fail [format "core %.2f x %.2f um (%.2f:1), expected about 84 x 138 um (1.6:1)" $core_width $core_height $aspect]
  } else {
    pass [format "outline: core %.3f x %.3f um (%.2f:1), die %.3f x %.3f um" \
      $core_width $core_height $aspect [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
  }

  # 54% at placement, with 2 points of room for the ECO's cells
  check_utilization 48.0 56.0

  # Macros by module path: x and y from the core's corner, orientation as
  # DEF writes it (MY is FN)
  set expected {
    sched_store  fakeram_256x64     0  0.0   0.0 MY
    sched_store  fakeram_256x64     1  0.0  42.0 MY
    frame_stage  fakeregfile_128x64 0  0.0  84.0 MY
    alloc_state  fakeregfile_128x64 0 50.1  36.5 R0
    alloc_state  fakeregfile_128x64 1 50.1  70.2 R0
    alloc_state  fakeregfile_128x64 2 58.6  36.5 MY
    alloc_state  fakeregfile_128x64 3 58.6  70.2 MY
  }
  if {[llength $macros] != 7} {
    fail "[llength $macros] macros, expected 7"
  }
  foreach {unit master index x y orientation} $expected {
    set found {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq $master && [string match *${unit}* [$macro getName]]} {
        lappend found $macro
      }
    }
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    set macro [lindex $found $index]
    if {$macro eq {}} {
      fail "no $master number $index in $unit"
      continue
    }
    lassign [box_microns [$macro getBBox]] left bottom
    set actual_x [expr {$left - $core_left}]
    set actual_y [expr {$bottom - $core_bottom}]
    if {![near $actual_x $x 0.25] || ![near $actual_y $y 0.25] || [$macro getOrient] ne $orientation} {
      fail [format "macro %s at (%.3f, %.3f) %s, expected (%.1f, %.1f) %s" \
        [$macro getName] $actual_x $actual_y [$macro getOrient] $x $y $orientation]
    } else {
      pass [format "macro %s at (%.3f, %.3f) %s" [$macro getName] $actual_x $actual_y $orientation]
    }
  }

  check_keepouts 2.0

  # Pass-through strip: rows at least 14 um wide east of the state banks,
  # and the ds_pass registers inside their fence at mid-height
  set east_edge 0.0
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] left bottom right top
    set east_edge [expr {max($east_edge, $right)}]
  }
  set strip_rows [expr {$core_right - $east_edge - 2.0}]
  if {$strip_rows < 14.0} {
    fail [format "strip rows are %.2f um wide, under 14 um, so they get no taps" $strip_rows]
  } else {
    pass [format "strip: rows %.2f um wide east of the macros" $strip_rows]
  }
  set fence {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set fence $region
    }
  }
  if {$fence eq {}} {
    fail "no fence for the pass-through registers"
  } else {
    lassign [box_microns [lindex [$fence getBoundaries] 0]] fence_left fence_bottom fence_right fence_top
    set middle [expr {($fence_bottom + $fence_top) / 2 - $core_bottom}]
    if {$fence_left < $east_edge + 2.0 || ![near $middle [expr {$core_height / 2}] 5.0]} {
      fail [format "pass-through fence at x %.1f, mid-height %.1f um, is not in the strip at mid-height" $fence_left $middle]
    }
    set registers 0
    foreach cell $cells {
      if {[string match *ds_pass* [$cell getName]] && [string match SDF* [[$cell getMaster] getName]]} {
        incr registers
        lassign [box_microns [$cell getBBox]] left bottom right top
        if {$left < $fence_left - 1e-3 || $right > $fence_right + 1e-3 ||
            $bottom < $fence_bottom - 1e-3 || $top > $fence_top + 1e-3} {
          fail "pass-through register [$cell getName] lies outside its fence"
        }
      }
    }
    if {$registers != 144} {
      fail "$registers pass-through scan registers, expected 144"
    } else {
      pass [format "fence: 144 pass-through registers in x %.1f to %.1f, y %.1f to %.1f" \
        $fence_left $fence_right $fence_bottom $fence_top]
    }
  }

  # Pins: x ranges in die coordinates, from the floorplan's regions
  set strip_left [expr {$east_edge + 2.0}]
  set centre [expr {($die_left + $die_right) / 2}]
  set rules [list \
    clk           top    [expr {$centre - 0.5}] [expr {$centre + 0.5}] \
    ds_in*        top    $strip_left $die_right \
    ds_out*       bottom $strip_left $die_right \
    phy_*         bottom [expr {$core_left + 17.0}] [expr {$core_left + 50.0}] \
    sched_*       top    $die_left [expr {$core_left + 20.0}] \
    pon_*         top    $die_left [expr {$core_left + 20.0}] \
    cfg_*         top    $die_left [expr {$core_left + 20.0}] \
    dbru_*        top    [expr {$core_left + 17.0}] [expr {$core_left + 66.7}] \
    frame_*       top    [expr {$core_left + 17.0}] [expr {$core_left + 66.7}] \
    stat_*        top    [expr {$core_left + 17.0}] [expr {$core_left + 66.7}] \
    state_*       top    [expr {$core_left + 17.0}] [expr {$core_left + 66.7}] \
    scan_*        top    $die_left $strip_left \
    rst_n         top    $die_left $strip_left]
  check_pin_sides $rules
  for {set bit 0} {$bit < 144} {incr bit} {
    set north [pin_place [$block findBTerm "ds_in\[$bit\]"]]
    set south [pin_place [$block findBTerm "ds_out\[$bit\]"]]
    if {$north eq {} || $south eq {} || ![near [lindex $north 0] [lindex $south 0] 0.001]} {
      fail "ds_in\[$bit\] does not stand straight above ds_out\[$bit\]"
    }
  }

  check_layers $flow_folder 6 6

  set spare_boxes [check_spare_groups 250 360]
  check_spare_reach $spare_boxes 15.0

  set plain [check_scan_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]} 1]
  if {$plain ne {}} {
    fail "[llength $plain] flops are not scan flops, such as [lrange $plain 0 2]"
  }
} elseif {$level eq "burst_correlator"} {
  set flow_folder flow/burst_correlator

  # Die about 792 x 181 um
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  if {![near $die_width 792.0 10.0] || ![near $die_height 181.0 5.0]} {
    fail [format "die %.2f x %.2f um, expected about 792 x 181 um" $die_width $die_height]
  } else {
    pass [format "outline: die %.3f x %.3f um" $die_width $die_height]
  }

  # Partitions: one row on the south band of 16 rows and a gap of 8, port n
  # at position n from the west, one orientation, channels of 12 um at most
  # with nothing in them
  set partitions {}
  for {set port 0} {$port < 8} {incr port} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "port_correlator"} {
      fail "u_port$port is missing or not a port_correlator"
      continue
    }
    lappend partitions $inst
  }
  set orientations {}
  set previous {}
  set channels {}
  foreach inst $partitions {
    lappend orientations [$inst getOrient]
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {![near [expr {$bottom - $die_bottom}] 8.64 0.01]} {
      fail [format "[$inst getName] stands %.3f um above the die's south edge, expected 8.64 um" [expr {$bottom - $die_bottom}]]
    }
    if {$previous ne {}} {
      lassign [box_microns [$previous getBBox]] previous_left previous_bottom previous_right previous_top
      set channel [expr {$left - $previous_right}]
      lappend channels [format %.3f $channel]
      if {$channel > 12.0 + 1e-3 || $channel < 0} {
        fail [format "channel between [$previous getName] and [$inst getName] is %.3f um" $channel]
      }
      foreach cell $cells {
        lassign [box_microns [$cell getBBox]] cell_left cell_bottom cell_right cell_top
        if {$cell_right > $previous_right && $cell_left < $left && $cell_bottom < $top && $cell_top > $bottom} {
          fail "cell [$cell getName] stands in the channel east of [$previous getName]"
        }
      }
    }
    set previous $inst
  }
  if {[llength [lsort -unique $orientations]] > 1} {
    fail "partitions have different orientations: $orientations"
  }
  pass "partitions: [llength $partitions] in a row, orientation [lsort -unique $orientations], channels $channels um"

  # South band: 16 full rows under the partitions for the port buffers
  set band_rows 0
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] left bottom right top
    if {$top <= 8.64 - 2.0 + 1e-3 && $right - $left > 0.9 * $die_width} {
      incr band_rows
    }
  }
  if {$band_rows != 16} {
    fail "$band_rows full rows under the partitions, expected 16"
  } else {
    pass "south band: 16 full rows under the partitions"
  }

  # Spare groups only in the north band, above the partitions, outside the
  # ds_in fences
  set spare_boxes [check_spare_groups 90 150]
  set partition_top 0.0
  foreach inst $partitions {
    set partition_top [expr {max($partition_top, [lindex [box_microns [$inst getBBox]] 3])}]
  }
  set fences {}
  foreach region [$block getRegions] {
    if {[string match ds_in_* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend fences [box_microns $box]
      }
    }
  }
  set misplaced 0
  dict for {group box} $spare_boxes {
    lassign $box left bottom right top
    if {$bottom < $partition_top} {
      fail "spare group $group lies below the north band"
      incr misplaced
    }
    foreach fence $fences {
      lassign $fence fence_left fence_bottom fence_right fence_top
      if {$left < $fence_right && $right > $fence_left && $bottom < $fence_top && $top > $fence_bottom} {
        fail "spare group $group lies in a ds_in fence"
        incr misplaced
      }
    }
  }
  if {$fences eq {}} {
    fail "no ds_in fence found for the spare groups' check"
  } elseif {$misplaced == 0} {
    pass "spare groups: [dict size $spare_boxes] in the north band, none in the [llength $fences] ds_in fences"
  }

  # Top pins above or below their partition's pins
  set pin_failures 0
  foreach inst $partitions {
    regexp {u_port(\d)} [$inst getName] -> port
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set top_pin [pin_place $bterm]
        set partition_box [$iterm getBBox]
        set partition_x [expr {([microns [$partition_box xMin]] + [microns [$partition_box xMax]]) / 2}]
        if {$top_pin ne {} && [$bterm getName] ni {clk} && ![near [lindex $top_pin 0] $partition_x 0.05]} {
          incr pin_failures
          if {$pin_failures <= 3} {
            fail [format "top pin %s at x %.3f is not in line with u_port%s/%s at x %.3f" \
              [$bterm getName] [lindex $top_pin 0] $port [[$iterm getMTerm] getName] $partition_x]
          }
        }
      }
    }
  }
  if {$pin_failures == 0} {
    pass "pins: every top pin on a partition's net stands in line with the partition's pin"
  }
  set rules [list phy_* bottom $die_left $die_right ds_out* bottom $die_left $die_right * top $die_left $die_right]
  check_pin_sides $rules

  check_layers $flow_folder 7 9

  # One chain for each clock, so their lengths differ; the reset
  # synchronizers have no scan twin.
  check_scan_chains {scan_in[32] scan_out[32] scan_in[33] scan_out[33]} 0
} else {
  error "unknown level $level"
}

foreach message $passes {
  puts "pass: $message"
}
foreach message $failures {
  puts "FAIL: $message"
}
if {$failures ne {}} {
  puts "floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $level: passed"
