# Stage summary: slack by scene, threshold flavours, area

# Worst and total slack over the scenes loaded, in ps
proc report_slack {} {
  foreach {check side} {setup max hold min} {
    sta::with_output_to_variable text [list report_worst_slack -$side -digits 1]
    regexp {([-0-9.]+)\s*$} [string trim $text] -> worst
    sta::with_output_to_variable text [list report_tns -$side -digits 1]
    regexp {([-0-9.]+)\s*$} [string trim $text] -> total
    puts [format "slack %s: worst %s ps, total %s ps" $check $worst $total]
  }
}

proc report_flavours_and_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flavours [dict create R 0 L 0 SL 0]
  set counted 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      dict incr flavours $flavour
      incr counted
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
  puts [format "cells %d (taps and fill left out): RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $counted \
    [expr {100.0 * [dict get $flavours R] / $counted}] [expr {100.0 * [dict get $flavours L] / $counted}] \
    [expr {100.0 * [dict get $flavours SL] / $counted}]]
  puts [format "area: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Worst slew, in ps, over the pins that a net reaches through its buffer
# tree, against the slowest limit of the library, with the count of pins
# over it. The net's case analysis must be lifted for its slews to count.
proc report_scan_enable_slew {port_name} {
  set limit 320.0
  set worst 0.0
  set over 0
  set pins [tree_pins [[[ord::get_db_block] findBTerm $port_name] getNet]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew on [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  if {[llength $pins] == 0} {
    error "$port_name reaches no pin"
  }
  puts [format "%s tree: %d pins, worst slew %.1f ps, %d over %.0f ps" $port_name [llength $pins] $worst $over $limit]
}

# Input pins reached from a net through buffers and inverters, by odb
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[tree_pins [$out getNet]]
        }
      }
    }
  }
  return $pins
}
