# Checks that stop a stage

# Read an SDC in which every object query must match something. The queries
# are wrapped only while the file is read, because the tools' own scripts
# rely on empty results later on.
proc read_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::sta::$query ::sta::${query}_unchecked
    proc ::sta::$query {args} [string map [list QUERY $query] {
      set found [::sta::QUERY_unchecked {*}$args]
      if {$found eq {} && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
    catch {rename ::$query {}}
    namespace eval :: [list namespace import -force ::sta::$query]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename ::sta::$query {}
    rename ::sta::${query}_unchecked ::sta::$query
    catch {rename ::$query {}}
    namespace eval :: [list namespace import -force ::sta::$query]
  }
  if {$failed} {
    error "$sdc_file: $message"
  }
  if {[info exists ::env(LAYOUT_PRE_TREE_SDC)] && $::env(LAYOUT_PRE_TREE_SDC) ne ""
      && $sdc_file ne $::env(LAYOUT_PRE_TREE_SDC)} {
    read_constraints $::env(LAYOUT_PRE_TREE_SDC)
  }
}

# Every register, memory and output endpoint must have a required time.
# Pins and ports held constant, by a tie cell or by case analysis, are not
# endpoints.
proc check_constrained_endpoints {} {
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  set unconstrained {}
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_max]
    if {$slack ne "INF" && !([string is double -strict $slack] && $slack > 1e20)} {
      continue
    }
    if {[tied_to_constant $endpoint]} {
      continue
    }
    if {![get_property $endpoint is_port] && [sta::pin_sim_logic_value $endpoint] in {0 1}} {
      continue
    }
    lappend unconstrained [get_full_name $endpoint]
  }
  if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
  puts "constrained endpoints: [llength $endpoints] checked, none open"
}

# A pin is tied when it floats or when its net is driven by a tie cell,
# straight or through buffers and inverters.
proc tied_to_constant {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {} || $net eq "NULL"} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set type [get_property $cell ref_name]
    if {[regexp {^TIE(HI|LO)} $type]} {
      return 1
    }
    if {[regexp {^(BUF|INV)x} $type]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      return [tied_to_constant $input]
    }
  }
  return 0
}

# Every supply pin of every instance must sit on a supply net.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 4]"
  }
  puts "supply pins: all connected"
}

# Macros must be placed and fixed inside the core, on the manufacturing
# grid, apart from each other.
proc check_macro_legality {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed legally"
}

# Every shape of each supply net must join its grid.
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the $net grid has unconnected shapes or instances"
    }
  }
}

# Markers in the router's violation report; a missing report is an error,
# not a clean route.
proc count_route_violations {report} {
  if {![file exists $report]} {
    error "no router violation report at $report"
  }
  set file [open $report]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# The global router writes its congestion report only where gcell edges
# carry more than their adjusted capacity. Any entry there is overflow, even
# where the router itself goes on because free tracks remain.
proc check_global_route_overflow {report} {
  if {![file exists $report]} {
    puts "global route: no gcell edge over its adjusted capacity"
    return
  }
  set file [open $report]
  set edges [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$edges > 0} {
    error "global route: $edges gcell edges over their adjusted capacity, listed in $report"
  }
}
