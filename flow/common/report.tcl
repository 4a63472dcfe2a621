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
