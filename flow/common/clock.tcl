# Clock tree helpers: memory clock pins, tree nets and arrival reports

# Each memory's clock runs through a clock gate of its own. The tree
# builder would balance those gates on a tree of their own, apart from the
# registers, so they come off the clock net before the tree is built and are
# hung back on it afterwards. Returns {gate memory_pins} pairs.
proc detach_memory_gates {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set branches {}
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend pins $sink
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    lappend branches [list $gate $pins]
  }
  foreach branch $branches {
    set gate [lindex $branch 0]
    [$gate findITerm CLK] disconnect
    puts "memory clock gate [$gate getName] taken off $clock_port"
  }
  if {[llength $branches] == 0} {
    error "no memory clock gate on $clock_port"
  }
  return $branches
}

proc memory_pins_of {branches} {
  set pins {}
  foreach branch $branches {
    lappend pins {*}[lindex $branch 1]
  }
  return $pins
}

# Nets of the buffer tree below a port, not through clock gates, as
# {net driver_pin_name} pairs; the port's own net has no driver pin.
proc clock_tree_nets {clock_port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $clock_port] getNet]
  set found [list [list $start {}]]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]"]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Rising-edge clock arrival at a pin in one scene, midway between early and
# late, in ps; empty where the clock does not reach it rising.
proc clock_arrival_at {pin_name clock scene} {
  sta::with_output_to_variable report [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
  foreach line [split $report "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return {}
}

# Arrivals of the clock at the registers' clock pins, macros left out:
# dict of scene -> {pin arrival ...}
proc register_arrivals {clock scenes} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_block_pin $pin]} {
      continue
    }
    set name [get_full_name $pin]
    foreach scene $scenes {
      set time [clock_arrival_at $name $clock $scene]
      if {$time ne {}} {
        dict set arrivals $scene $name $time
      }
    }
  }
  return $arrivals
}

proc is_block_pin {pin} {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Tree nets that can feed a memory branch, as {net arrival points}
proc clock_tree_candidates {clock_port clock scene} {
  set candidates {}
  foreach entry [clock_tree_nets $clock_port] {
    lassign $entry net driver
    set time [expr {$driver eq {} ? 0.0 : [clock_arrival_at $driver $clock $scene]}]
    if {$time eq {}} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend points [list $x $y]
      }
    }
    lappend candidates [list $net $time $points]
  }
  return $candidates
}

# The latest tree net with a pin within reach of (x, y) whose driver comes
# no later than the target arrival. The reach doubles until one is found.
proc nearest_tree_net {candidates x y reach target} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  while {$reach <= 400} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate net time points
      if {$time > $target || ($best ne {} && $time <= [lindex $best 1])} {
        continue
      }
      foreach point $points {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $reach * $units} {
          set best $candidate
          break
        }
      }
    }
    if {$best ne {}} {
      return $best
    }
    set reach [expr {2 * $reach}]
  }
  return {}
}

# Hang each memory branch on the tree: gate beside the memory's clock pins,
# then a strong buffer that drives the pins. The memory clock pins load
# 25 fF each, which a gate of the kit drives with a 330 ps edge at the slow
# corner. The gate's clock pin goes on the tree net whose driver comes
# closest to the registers' mean arrival less the lead and the branch's own
# delay at the latest, among the nets with a pin within reach. A later net
# would cut the lead, and with it the memories' input hold at the fast
# corner, where the lead is about two thirds of that at the slow corner.
# The branch delay is first the given estimate, then what the placed branch
# shows, in a second pass.
proc attach_memory_gates {branches clock_port clock scene lead branch_delay reach buffer_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set arrivals [dict get [register_arrivals $clock [list $scene]] $scene]
  set mean [mean_of [dict values $arrivals]]
  set candidates [clock_tree_candidates $clock_port $clock $scene]
  set master [[ord::get_db] findMaster $buffer_master]

  foreach branch $branches {
    lassign $branch gate pins
    lassign [[lindex $pins 0] getAvgXY] ok x y
    set memory [[lindex $pins 0] getInst]
    set side [expr {[[$memory getBBox] xMin] + [[$memory getBBox] xMax] < 2 * $x ? 1 : -1}]

    set name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }

    # Beside the pins, in the logic that the memory faces
    $buffer setLocation [expr {$x + $side * 2 * $units}] $y
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$x + $side * 5 * $units}] $y
    $gate setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]

    set target [expr {$mean - $lead - $branch_delay}]
    set best [nearest_tree_net $candidates $x $y $reach $target]
    if {$best eq {}} {
      error "no clock tree net within $reach um of [$memory getName]"
    }
    [$gate findITerm CLK] connect [lindex $best 0]
  }

  # Second pass with each branch's own delay
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch gate pins
    set gate_pin "[$gate getName]/CLK"
    set memory_pin "[[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]"
    set delay [expr {[clock_arrival_at $memory_pin $clock $scene] - [clock_arrival_at $gate_pin $clock $scene]}]
    lassign [[lindex $pins 0] getAvgXY] ok x y
    set target [expr {$mean - $lead - $delay}]
    set best [nearest_tree_net $candidates $x $y $reach $target]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $best 0]
    set_dont_touch [get_cells [$gate getName]]
    puts [format "memory clock gate %s on %s (driver at %.1f ps, aimed at %.1f, branch delay %.1f ps at %s)" \
      [$gate getName] [[lindex $best 0] getName] [lindex $best 1] $target $delay $scene]
  }
}

# Insertion delay, skew and the memories' lead at each scene, in ps
proc report_clock_arrivals {clock scenes memory_pins} {
  set arrivals [register_arrivals $clock $scenes]
  foreach scene $scenes {
    set times [dict values [dict get $arrivals $scene]]
    set mean [mean_of $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, farthest from mean %.1f" \
      $clock $scene [llength $times] $low $high $mean [expr {$high - $low}] \
      [expr {max($high - $mean, $mean - $low)}]]
    foreach iterm $memory_pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set time [clock_arrival_at $name $clock $scene]
      if {$time eq {}} {
        error "the clock does not reach $name"
      }
      puts [format "  memory %s at %.1f ps, %.1f ps ahead of the mean" $name $time [expr {$mean - $time}]]
    }
  }
}

# Largest slew at any register or memory clock pin
proc report_clock_pin_slew {clock} {
  set worst 0.0
  set worst_pin {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock %s: largest clock pin slew %.1f ps at %s" $clock $worst $worst_pin]
}

# Mean register arrival behind a partition's clk pin, from its view
proc partition_inside_arrival {scene} {
  set file [open $::env(PARTITION_VIEWS)/port_correlator_$scene.clock]
  set text [read $file]
  close $file
  if {![regexp {mean_register_arrival_ps ([-0-9.]+)} $text -> inside]} {
    error "no mean register arrival in the partition's $scene view"
  }
  return $inside
}

# The top's own registers against the partitions' registers, whose mean
# arrival is the partition pin's plus the mean that its views give
proc report_top_and_partition_arrivals {} {
  report_clock_arrivals clk {ss ff} {}
  set partitions [lsort [get_cells -filter "ref_name == port_correlator" *]]
  foreach scene {ss ff} {
    set inside [partition_inside_arrival $scene]
    set means {}
    foreach partition $partitions {
      set pin "[get_full_name $partition]/clk"
      set arrival [clock_arrival_at $pin clk $scene]
      if {$arrival eq {}} {
        error "the clock does not reach $pin"
      }
      lappend means [expr {$arrival + $inside}]
      puts [format "  partition %s at %s: pin %.1f ps, register mean %.1f ps" \
        [get_full_name $partition] $scene $arrival [expr {$arrival + $inside}]]
    }
    puts [format "partitions at %s: register means %.1f to %.1f ps (%.1f ps behind the pin)" $scene \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $inside]
  }
}

# Delay each partition's clock pin by a chain of buffers, so that its
# registers' mean arrival meets the top's at one scene. Each stage is tried
# in every size whose edge at the pin stays within the slew limit, and keeps
# the one that leaves the least difference. A new stage follows while the
# difference is over half the last stage's delay.
proc balance_partition_clocks {scene buffer_masters max_stages slew_limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inside [partition_inside_arrival $scene]
  set top_mean [mean_of [dict values [dict get [register_arrivals clk [list $scene]] $scene]]]
  foreach partition [lsort [get_cells -filter "ref_name == port_correlator" *]] {
    set name [get_full_name $partition]
    set pin $name/clk
    set start [clock_arrival_at $pin clk $scene]
    set lag [expr {$top_mean - $start - $inside}]
    set stages 0
    while {$stages < $max_stages && $lag > 0} {
      set before [clock_arrival_at $pin clk $scene]
      lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell [lindex $buffer_masters 0] -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units + 1.0}]] \
        -buffer_name clkbuf_${name}_delay -net_name clknet_${name}_delay]
      set buffer_name [get_full_name $buffer]
      [[[$block findInst $buffer_name] findITerm Y] getNet] setSigType CLOCK
      estimate_parasitics -placement
      set best {}
      foreach master $buffer_masters {
        replace_cell $buffer_name $master
        if {[get_property [get_pins $pin] slew_max] > $slew_limit} {
          continue
        }
        set left [expr {$top_mean - [clock_arrival_at $pin clk $scene] - $inside}]
        if {$best eq {} || abs($left) < abs([lindex $best 1])} {
          set best [list $master $left]
        }
      }
      if {$best eq {}} {
        error "no buffer keeps the edge at $pin within $slew_limit ps"
      }
      lassign $best master left
      replace_cell $buffer_name $master
      set_dont_touch [get_cells $buffer_name]
      set added [expr {$lag - $left}]
      incr stages
      puts [format "partition %s: %s adds %.1f ps at %s, %.1f ps left" $name $master $added $scene $left]
      if {$left < $added / 2.0} {
        break
      }
      set lag $left
    }
  }
}
