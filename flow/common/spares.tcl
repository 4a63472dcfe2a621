# Spare cell groups for metal-only changes

# One group, in the order of its cells along the row. The tie cell stands in
# the middle so that its net stays short. Groups alternate XOR and XNOR.
proc spare_group_cells {index} {
  set parity [expr {$index % 2 ? {xnor XNOR2x2} : {xor XOR2x2}}]
  return [list \
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 \
    tie TIELOx1 \
    oai21 OAI21x1 {*}$parity inv_0 INVx1 inv_1 INVx1 buf BUFx2 \
    flop SDFHx1]
}

proc spare_group_width {index} {
  set db [ord::get_db]
  set width 0
  foreach {kind cell} [spare_group_cells $index] {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "no cell ${cell}_ASAP7_75t_R for the spare groups"
    }
    incr width [$master getWidth]
  }
  return $width
}

# Sites that a group may not take, row by row: fixed and firm cells (taps,
# macros and groups already placed), hard blockages and exclusive regions.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Free stretches of one row, in database units
proc spare_row_gaps {row obstacles} {
  set box [$row getBBox]
  set gaps [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach gap $gaps {
      lassign $gap left right
      if {$x1 <= $left || $x0 >= $right} {
        lappend cut $gap
        continue
      }
      if {$x0 > $left} {
        lappend cut [list $left $x0]
      }
      if {$x1 < $right} {
        lappend cut [list $x1 $right]
      }
    }
    set gaps $cut
  }
  return $gaps
}

# The legal spot nearest to (x, y) for a group of the given width: a free
# stretch of whole sites in one of the rows within a few rows of y.
proc spare_spot {x y width obstacles} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    foreach gap [spare_row_gaps $row $obstacles] {
      lassign $gap left right
      set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
      set right [expr {$origin + (($right - $origin) / $site) * $site}]
      if {$right - $left < $width} {
        continue
      }
      set start [expr {$x - $width / 2}]
      set start [expr {$origin + round(double($start - $origin) / $site) * $site}]
      set start [expr {max($left, min($start, $right - $width))}]
      set dx [expr {abs($start + $width / 2 - $x)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row $start]
      }
    }
  }
  return $best
}

# Places one group at the spot nearest to (x, y), or none where that spot
# is further than reach: fixed, dont_touch, inputs on the group's own tie
# cell and outputs open. Returns the group's box, or nothing.
proc place_spare_group {index x y reach} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set width [spare_group_width $index]
  set spot [spare_spot $x $y $width [spare_obstacles]]
  if {$spot eq {} || [lindex $spot 0] > $reach} {
    return {}
  }
  lassign $spot distance row start
  set group [format g%02d $index]
  set low [odb::dbNet_create $block spare_${group}_low]
  set ground [$block findNet VSS]
  set power [$block findNet VDD]
  set position $start
  set row_y [lindex [$row getOrigin] 1]
  foreach {kind cell} [spare_group_cells $index] {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $position $row_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type eq "POWER" && $power ne "NULL"} {
        $iterm connect $power
      } elseif {$type eq "GROUND" && $ground ne "NULL"} {
        $iterm connect $ground
      } elseif {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    incr position [$master getWidth]
  }
  $low setDoNotTouch 1
  return [list $start $row_y $position [expr {$row_y + [[$row getBBox] dy]}]]
}

# Groups at every point of a list of {name x y reach} in microns. Prints
# each group and returns the number of cells placed.
proc place_spare_groups {points} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set index 0
  set cells 0
  foreach point $points {
    lassign $point name x y reach
    set box [place_spare_group $index [expr {round($x * $units)}] [expr {round($y * $units)}] \
      [expr {round($reach * $units)}]]
    if {$box eq {}} {
      puts [format "spare point %-18s (%7.2f, %7.2f): no free row within %.1f um, left out" $name $x $y $reach]
      continue
    }
    lassign $box x0 y0 x1 y1
    puts [format "spare group g%02d %-18s at (%7.2f, %7.2f) to (%7.2f, %7.2f)" $index $name \
      [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
    incr cells [expr {[llength [spare_group_cells $index]] / 2}]
    incr index
  }
  puts "spare cells: $cells in $index groups"
  return $cells
}

# Points of a regular grid over the core, pitch at most the given one in
# each direction, each allowed half a pitch of reach
proc spare_grid_points {pitch} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $units}]
  set y0 [expr {double([$core yMin]) / $units}]
  set width [expr {double([$core dx]) / $units}]
  set height [expr {double([$core dy]) / $units}]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  set reach [expr {min($pitch_x, $pitch_y) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list grid_${column}_$row [expr {$x0 + ($column + 0.5) * $pitch_x}] \
        [expr {$y0 + ($row + 0.5) * $pitch_y}] $reach]
    }
  }
  puts [format "spare grid: %d x %d points, pitch %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]
  return $points
}

# Centre of the cells whose names start with a prefix, in microns
proc spare_unit_centre {prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no placed cell named $prefix* for a spare group"
  }
  return [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
}
