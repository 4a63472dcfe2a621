# Scan insertion by odb: flop swap after the floorplan, stitch by location
# after global placement

# The kit's scan flop has QN only and no reset pins, so only the plain QN
# flops have a scan twin. Its QN equals the inverse of D, or of SI in shift,
# so every chain inverts at each stage.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size flavour]} {
    return SDF${edge}x${size}_ASAP7_75t_${flavour}
  }
  return {}
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq {}} {
      lappend left "[$inst getName] ([$master getName])"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan flop $twin_name is not in the libraries"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $left] registers without a scan twin"
  foreach cell $left {
    puts "  not scanned: $cell"
  }
  return $swapped
}

# Order the flops of one chain along a U: down the west half of its band in
# bins of bin_height, up the east half, snaking within each bin.
proc order_by_location {flops bin_height} {
  set entries {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend entries [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set ordered {}
  foreach side {west east} part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] {
    set bins [dict create]
    foreach entry $part {
      dict lappend bins [expr {[lindex $entry 2] / $bin_height}] $entry
    }
    set bin_order [lsort -integer [dict keys $bins]]
    if {$side eq "west"} {
      set bin_order [lreverse $bin_order]
    }
    set eastward 1
    foreach bin $bin_order {
      set row [lsort -integer -index 1 [dict get $bins $bin]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend ordered [lindex $entry 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

# flops: scan flops of one chain in shift order. The netlist ties each
# scan_out port to a constant, through a port buffer or straight from a tie
# cell; the last flop takes the place of that constant.
proc stitch_chain {block flops in_port out_port buffer_master} {
  set net [port_net $block $in_port]
  set index 0
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      error "[$flop getName]/SI is already connected"
    }
    $scan_in connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${out_port}_stage_$index"]
      $output connect $net
    }
    incr index
  }

  set port_net [port_net $block $out_port]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] > 1} {
    error "$out_port has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set constant_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne {}} {
      $driver disconnect
    }
    set constant_net $port_net
    set buffer [odb::dbInst_create $block $buffer_master "${out_port}_buffer"]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net
  remove_unused_ties $constant_net
  set last_box [[lindex $flops end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}

proc remove_unused_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# chains: {in_port out_port flops ...} per chain, already ordered
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach {in_port out_port flops} $chains {
    stitch_chain $block $flops $in_port $out_port $buffer_master
    puts "scan chain $in_port -> $out_port: [llength $flops] flops"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Split flops into count bands of equal size from west to east.
proc split_into_bands {flops count} {
  set entries {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend entries [list $flop [expr {[$box xMin] + [$box xMax]}]]
  }
  set entries [lsort -integer -index 1 $entries]
  set bands {}
  set total [llength $entries]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $entries $first $last] {
      lappend members [lindex $entry 0]
    }
    lappend bands $members
  }
  return $bands
}

# Scan inputs reached from a net through buffers, delay cells and pairs of
# inverters. Timing repair can hang a scan input behind a functional
# inverter and a second one of its own, so the walk counts inversions and
# takes a scan input only after an even number.
proc scan_inputs_from {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {!$inverted} {
          lappend found $iterm
        }
        continue
      }
      set next [follow_buffer $inst $inverted]
      if {$next ne {} && $next ni $seen} {
        lappend seen $next
        lappend queue $next
      }
    }
  }
  return $found
}

# The output net of a buffer, delay cell or inverter with its inversion
# count, or nothing for any other cell
proc follow_buffer {inst inverted} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    set flip 0
  } elseif {[string match INV* $master]} {
    set flip 1
  } else {
    return {}
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  list $output [expr {$inverted ^ $flip}]
}

# One stitched chain from its scan_in port, as {net_into_first_flop flops}
proc trace_scan_chain {block in_port} {
  set net [[$block findBTerm $in_port] getNet]
  set first_net {}
  set flops {}
  while 1 {
    set inputs [scan_inputs_from $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "chain from $in_port forks at [$net getName]"
    }
    set flop [[lindex $inputs 0] getInst]
    if {$flop in $flops} {
      error "chain from $in_port loops at [$flop getName]"
    }
    if {$first_net eq {}} {
      set first_net [[lindex $inputs 0] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_scan_out $net]} {
    error "chain from $in_port ends at [$net getName] without reaching a scan_out port"
  }
  return [list $first_net $flops]
}

proc reaches_scan_out {net} {
  set queue [list [list $net 0]]
  set seen [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach bterm [$current getBTerms] {
      if {!$inverted && [string match {scan_out*} [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set next [follow_buffer [$iterm getInst] $inverted]
      if {$next ne {} && $next ni $seen} {
        lappend seen $next
        lappend queue $next
      }
    }
  }
  return 0
}

# Stitch a chain again so that the flops of one clock leaf follow each
# other. From the first flop the chain takes every flop of the leaf it is
# in, nearest first, then goes on to the leaf with the flop nearest to where
# it stands. The first and the last flop keep their places, so the chain's
# ends, its length and its polarity stay. Buffers that served only the old
# hops are taken out.
proc stitch_by_clock_leaf {in_port} {
  set block [ord::get_db_block]
  lassign [trace_scan_chain $block $in_port] first_net flops
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set last_leaf [clock_leaf $last]
  set remaining [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend remaining [clock_leaf $flop] $flop
  }
  set leaf_count [dict size $remaining]

  set ordered [list $first]
  set leaf [clock_leaf $first]
  set position [flop_location $first]
  while {[dict size $remaining] > 0} {
    if {![dict exists $remaining $leaf]} {
      set leaf [nearest_leaf $remaining $position $last_leaf]
    }
    foreach flop [nearest_first [dict get $remaining $leaf] $position] {
      lappend ordered $flop
    }
    set position [flop_location [lindex $ordered end]]
    dict unset remaining $leaf
  }
  lappend ordered $last

  set old_nets {}
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    lappend old_nets [$scan_in getNet]
    $scan_in disconnect
  }
  set net $first_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set removed [remove_unloaded_buffers $old_nets]
  puts "scan chain $in_port: [llength $ordered] flops on $leaf_count leaves, hops between leaves\
    [leaf_changes $flops] before and [leaf_changes $ordered] after, $removed buffers taken out"
}

proc clock_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc flop_location {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The leaf of the flop nearest to position; the last leaf only when no
# other is left
proc nearest_leaf {leaves position last_leaf} {
  lassign $position x y
  set best {}
  set best_distance {}
  dict for {leaf flops} $leaves {
    if {$leaf eq $last_leaf && [dict size $leaves] > 1} {
      continue
    }
    foreach flop $flops {
      lassign [flop_location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  return $best
}

# Flops in the order of a walk that always steps to the nearest one left
proc nearest_first {flops position} {
  set ordered {}
  lassign $position x y
  while {[llength $flops] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      lassign [flop_location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set flops [lreplace $flops $best $best]
    lassign [flop_location $flop] x y
  }
  return $ordered
}

proc leaf_changes {flops} {
  set changes 0
  set previous {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne {} && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Buffers, delay cells and inverters whose output drives nothing, back from
# the given nets towards their drivers
proc remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net $nets {expr {$net eq "NULL" ? [continue] : [$net getName]}}]]
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded || $driver eq {} || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}
