# Channels between the partitions of the placed top

source flow/common/kit.tcl

# Floorplan rules of the plan, section Floorplan. The partitions stand on
# the south band of port buffers: the flow's margin of 2.16 um, 16 rows and
# a gap of 8 rows.
set ports 8
set channel_limit_um 12.0
set south_height_um 8.64

read_kit_lefs
foreach lef [expr {[info exists ::env(CHANNEL_LEFS)] ? $::env(CHANNEL_LEFS) : ""}] {
  read_lef $lef
}
if {![info exists ::env(CHANNEL_DEF)] || ![file exists $::env(CHANNEL_DEF)]} {
  error "CHANNEL_DEF names no placed DEF of the top"
}
read_def $::env(CHANNEL_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Partitions
set partitions {}
set masters {}
for {set port 0} {$port < $ports} {incr port} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL"} {
    fail "u_port$port is not in [$block getName]"
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    fail "u_port$port is a [[$inst getMaster] getName], not a hardened block"
    continue
  }
  if {![$inst isPlaced]} {
    fail "u_port$port is not placed"
    continue
  }
  lappend masters [[$inst getMaster] getName]
  lappend partitions $inst
}
if {[llength $partitions] != $ports} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  puts "channel check: [llength $failures] failures"
  exit 1
}
if {[llength [lsort -unique $masters]] != 1} {
  fail "the partitions are of different blocks: [lsort -unique $masters]"
}

# One row on the south edge, one orientation, port n at position n from the west
set orientations [lsort -unique [lmap inst $partitions {$inst getOrient}]]
if {[llength $orientations] != 1} {
  fail "the partitions stand in more than one orientation: $orientations"
}
set bottoms [lsort -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
if {[llength $bottoms] != 1} {
  fail "the partitions stand in more than one row, with bottom edges at [lmap y $bottoms {format %.3f [microns $y]}] um"
}

# Measured from the die, because the core read back from a DEF is the extent
# of the rows, and the top has rows only above the partitions.
foreach inst $partitions {
  set height [microns [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
  if {abs($height - $south_height_um) > 0.01} {
    fail [format "%s stands %.3f um above the die's south edge, expected %.2f um" [$inst getName] $height $south_height_um]
  }
}
set west_to_east [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
if {$west_to_east ne $partitions} {
  fail "the partitions stand in the order [lmap inst $west_to_east {$inst getName}] from the west"
}

# Channels: width, and no cell between two neighbours over their common height
set others {}
foreach inst [$block getInsts] {
  if {$inst ni $partitions} {
    lappend others $inst
  }
}
set row_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set limit [expr {round($channel_limit_um * $units)}]
set table {}
foreach west [lrange $west_to_east 0 end-1] east [lrange $west_to_east 1 end] {
  set pair "[$west getName] and [$east getName]"
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set width [expr {$right - $left}]
  set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set top [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  set inside {}
  foreach inst $others {
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend inside [$inst getName]
    }
  }
  lappend table [format "%-22s %10.3f %8d" $pair [microns $width] [llength $inside]]
  if {$width < 0} {
    fail [format "%s overlap by %.3f um" $pair [microns [expr {-$width}]]]
  } elseif {$width > $limit} {
    fail [format "channel between %s is %.3f um, over %.1f um" $pair [microns $width] $channel_limit_um]
  }
  if {$inside ne {}} {
    fail "channel between $pair holds [llength $inside] [expr {[llength $inside] == 1 ? "cell" : "cells"}]: [lrange $inside 0 2]"
  }
}

set line [string repeat - 42]
puts [format "Channels of %s (partitions in %s, from %.3f um above the die's south edge)" \
  [$block getName] [join $orientations " and "] [microns $row_bottom]]
puts $line
puts [format "%-22s %10s %8s" "neighbours" "width um" "cells"]
puts $line
puts [join $table \n]
puts $line

foreach message $failures {
  puts "FAIL: $message"
}
if {$failures ne {}} {
  puts "channel check: [llength $failures] failures"
  exit 1
}
puts [format "pass: %d partitions in one row on the south edge, channels at most %.1f um and empty" $ports $channel_limit_um]
