# Hold buffers of one level, by master, chain start, chain end and stage

source flow/common/kit.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne {}} {
    return $::env($name)
  }
  return $default
}

# Hold repair names its buffers hold*, and the project's own scripts may add delay
# cells as hold_*. A delay cell is counted whatever its name, because it
# serves nothing but hold.
proc counted {inst} {
  return [expr {[string match hold* [$inst getName]] || [regexp {^HB[1-4]xp67_} [[$inst getMaster] getName]]}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_port_buffer {inst} {
  return [expr {[is_buffer [$inst getMaster]] && [regexp {^(port_buffer|input|output)[0-9]+$} [$inst getName]]}]
}

proc is_memory {master} {
  global memory_masters
  return [expr {[$master getName] in $memory_masters}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Pin names without the bit index, for the tables by pin
proc bus_name {name} {
  return [regsub {\[[0-9]+\]$} [string map {\\ {}} $name] {}]
}

# The port that a port buffer serves, named in the tables by pin. Hold
# cells can stand between the port and its buffer.
proc port_of_buffer {inst} {
  foreach direction {INPUT OUTPUT} {
    set net [[lindex [signal_pins $inst $direction] 0] getNet]
    while {$net ne "NULL"} {
      if {[$net getBTerms] ne {}} {
        return [bus_name [[lindex [$net getBTerms] 0] getName]]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[counted $other] && [[$iterm getMTerm] getIoType] eq [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]} {
          set next [[lindex [signal_pins $other $direction] 0] getNet]
          break
        }
      }
      set net $next
    }
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {none {}}
}

proc start_class {driver} {
  lassign $driver kind term
  if {$kind eq "none"} {
    return [list "no driver" {}]
  }
  if {$kind eq "bterm"} {
    return [list "input port" [bus_name [$term getName]]]
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [$term getMTerm]
  if {[is_memory $master]} {
    return [list "memory output" "[$master getName] [bus_name [$pin getName]]"]
  }
  if {[$master isBlock]} {
    return [list "partition output" "[$master getName] [bus_name [$pin getName]]"]
  }
  if {[is_port_buffer $inst]} {
    return [list "port buffer" [port_of_buffer $inst]]
  }
  if {[$master isSequential]} {
    if {[$pin getName] eq "GCLK"} {
      return [list "clock gate" {}]
    }
    return [list "register output" {}]
  }
  if {[is_buffer $master]} {
    return [list "other buffer or inverter" {}]
  }
  if {[string match *TIE* [$master getType]]} {
    return [list "tie cell" {}]
  }
  return [list "logic gate" {}]
}

proc end_class {kind term} {
  if {$kind eq "none"} {
    return [list "no load" {}]
  }
  if {$kind eq "bterm"} {
    return [list "output port" [bus_name [$term getName]]]
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[is_memory $master]} {
    return [list "memory pin" "[$master getName] [bus_name $pin]"]
  }
  if {[$master isBlock]} {
    return [list "partition input" "[$master getName] [bus_name $pin]"]
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return [list "register SI" {}]
    }
    if {$pin eq "D"} {
      return [list "register D" {}]
    }
    return [list "other register or clock gate pin" {}]
  }
  if {[is_port_buffer $inst]} {
    return [list "port buffer" [port_of_buffer $inst]]
  }
  if {[is_buffer $master]} {
    return [list "other buffer or inverter" {}]
  }
  return [list "logic gate" {}]
}

# Instance names of a stage's DEF and the counted ones among them. Only the
# COMPONENTS section is read, as text, and its count must agree with the
# header, so a file cut short or written in another form stops the check.
proc stage_components {path design_name} {
  if {![file exists $path]} {
    error "stage DEF $path does not exist"
  }
  set channel [open $path]
  set design {}
  set declared {}
  set closed 0
  set names {}
  set counted_names {}
  while {[gets $channel line] >= 0} {
    if {$declared eq {}} {
      regexp {^DESIGN\s+(\S+)\s*;} $line -> design
      regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      set closed 1
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      set name [string map {\\ {}} $name]
      lappend names $name
      if {[string match hold* $name] || [regexp {^HB[1-4]xp67_} $master]} {
        lappend counted_names $name
      }
    }
  }
  close $channel
  if {$design ne $design_name} {
    error "stage DEF $path is of design '$design', not $design_name"
  }
  if {$declared eq {}} {
    error "stage DEF $path has no COMPONENTS section"
  }
  if {!$closed} {
    error "stage DEF $path: COMPONENTS section does not end"
  }
  if {[llength $names] != $declared} {
    error "stage DEF $path: read [llength $names] components where the header gives $declared"
  }
  return [list $names $counted_names]
}

proc print_table {title rows {total {}}} {
  puts ""
  puts $title
  foreach row $rows {
    puts [format "  %-58s %8s %8s" {*}[lrange [concat $row {{} {}}] 0 2]]
  }
  if {$total ne {}} {
    puts [format "  %-58s %8s %8s" {*}[lrange [concat $total {{} {}}] 0 2]]
  }
}

proc sorted_by_count {counts} {
  return [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
}

# Design
read_kit_lefs
foreach lef [setting HOLD_LEFS] {
  read_lef $lef
}
set design_path [setting HOLD_DEF]
if {$design_path eq {} || ![file exists $design_path]} {
  error "HOLD_DEF names no DEF: '$design_path'"
}
read_def $design_path
set block [ord::get_db_block]
set design_name [$block getName]

# Planted fault
# Three cells go in front of the D pin of the first register, by name,
# that is no spare and whose data net is driven by a gate: a buffer named
# as the flow's own scripts would name it, and two delay cells, one of
# them without the hold prefix. The copy is written and the script stops
# there.
set plant_path [setting HOLD_PLANT_DEF]
if {$plant_path ne {}} {
  set target {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set data [$inst findITerm D]
    if {[string match spare* [$inst getName]] || $data eq "NULL" || ![[$inst getMaster] isSequential]
        || [$data getNet] eq "NULL"} {
      continue
    }
    lassign [driver_of [$data getNet]] kind term
    if {$kind eq "iterm" && [lindex [start_class [list $kind $term]] 0] eq "logic gate"} {
      set target $inst
      break
    }
  }
  if {$target eq {}} {
    error "no register of $design_name has a data net driven by a gate, so nothing was planted"
  }
  set data [$target findITerm D]
  set net [$data getNet]
  $data disconnect
  lassign [$target getLocation] x y
  set planted {}
  foreach {name master_name} {
    hold_planted_0 BUFx2_ASAP7_75t_R
    hold_planted_1 HB1xp67_ASAP7_75t_R
    planted_delay_2 HB4xp67_ASAP7_75t_R
  } {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "the kit has no $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "$name could not be created in $design_name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    lappend planted "$name ($master_name)"
  }
  $data connect $net
  write_def $plant_path
  puts "planted [llength $planted] cells before [$target getName]/D: [join $planted {, }]"
  puts "written: $plant_path"
  exit 0
}

# Counted cells
set cells {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set inputs [signal_pins $inst INPUT]
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) is counted but is not a cell of one input and one output"
  }
  lappend cells $inst
  dict incr masters [[$inst getMaster] getName]
  set input_of($inst) [lindex $inputs 0]
  set output_of($inst) [lindex $outputs 0]
}
set total [llength $cells]

# Chains
# A chain runs from a pin outside the counted cells through one or more of
# them to one load outside them. Where a counted cell drives several loads,
# each load ends a chain of its own, so a cell can be on several chains.
set roots {}
foreach inst $cells {
  set net [$input_of($inst) getNet]
  set driver [expr {$net eq "NULL" ? {none {}} : [driver_of $net]}]
  lassign $driver kind term
  if {$kind eq "iterm" && [counted [$term getInst]]} {
    continue
  }
  lappend roots [list $inst $driver]
}

set starts [dict create]
set start_cells [dict create]
set ends [dict create]
set pairs [dict create]
set pins [dict create]
set lengths [dict create]
set visited 0
set longest {}
foreach root $roots {
  lassign $root first driver
  lassign [start_class $driver] start start_pin
  set stack [list [list $first 1]]
  while {$stack ne {}} {
    lassign [lindex $stack end] inst depth
    set stack [lrange $stack 0 end-1]
    incr visited
    dict incr start_cells $start
    set net [$output_of($inst) getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend loads iterm $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads bterm $bterm
      }
    }
    if {$loads eq {}} {
      set loads {none {}}
    }
    foreach {kind term} $loads {
      if {$kind eq "iterm" && [counted [$term getInst]]} {
        lappend stack [list [$term getInst] [expr {$depth + 1}]]
        continue
      }
      lassign [end_class $kind $term] end end_pin
      dict incr starts $start
      dict incr ends $end
      dict incr pairs "$start to $end"
      if {$start_pin ne {}} {
        dict incr pins [list $start $start_pin]
      }
      dict incr lengths $depth
      if {$end_pin ne {}} {
        dict incr pins [list $end $end_pin]
      }
      if {$longest eq {} || $depth > [lindex $longest 0]} {
        set longest [list $depth $start $end]
      }
    }
  }
}
if {$visited != $total} {
  error "[expr {$total - $visited}] of $total counted cells could not be reached from a driver outside them"
}
set chains [tcl::mathop::+ 0 {*}[dict values $ends]]

# Stages
set stage_rows {}
set stage_paths [setting HOLD_STAGES]
if {$stage_paths ne {}} {
  set unseen [dict create]
  foreach inst $cells {
    dict set unseen [string map {\\ {}} [$inst getName]] 1
  }
  set design_names $unseen
  foreach path $stage_paths {
    lassign [stage_components $path $design_name] names counted_names
    set stage [file rootname [file tail $path]]
    set present [dict create]
    foreach name $names {
      dict set present $name 1
    }
    set first 0
    foreach name [dict keys $unseen] {
      if {[dict exists $present $name]} {
        incr first
        dict unset unseen $name
      }
    }
    set gone 0
    foreach name $counted_names {
      if {![dict exists $design_names $name]} {
        incr gone
      }
    }
    lappend stage_rows [list $stage $first [llength $counted_names] $gone]
  }
  lappend stage_rows [list "after [file rootname [file tail [lindex $stage_paths end]]]" [dict size $unseen] {} {}]
}

# Report
puts "Hold buffers of $design_name, read from $design_path"
puts "Counted: instances named hold* and delay cells HB1xp67 to HB4xp67 of any name"

set rows {}
foreach {master count} [sorted_by_count $masters] {
  lappend rows [list $master $count]
}
print_table "by master (cells)" $rows [list total $total]

set rows [list [list start chains cells]]
foreach {start count} [sorted_by_count $starts] {
  lappend rows [list $start $count [dict get $start_cells $start]]
}
print_table "by chain start" $rows [list total $chains $total]

set rows [list [list end chains]]
foreach {end count} [sorted_by_count $ends] {
  lappend rows [list $end $count]
}
print_table "by chain end" $rows [list total $chains]

set rows [list [list "start to end" chains]]
foreach {pair count} [sorted_by_count $pairs] {
  lappend rows [list $pair $count]
}
print_table "by chain start and end" $rows

set rows [list [list "cells on the chain" chains]]
foreach length [lsort -integer [dict keys $lengths]] {
  lappend rows [list $length [dict get $lengths $length]]
}
print_table "by chain length" $rows
if {$longest ne {}} {
  puts "  longest: [lindex $longest 0] cells, from a [lindex $longest 1] to a [lindex $longest 2]"
}

set rows [list [list "class, pin" chains]]
foreach {key count} [sorted_by_count $pins] {
  lappend rows [list [join $key {, }] $count]
}
print_table "by pin at either end" $rows

if {$stage_rows ne {}} {
  puts ""
  puts "by stage (cells of this DEF first held by each stage DEF)"
  puts [format "  %-26s %8s %14s %14s" stage first "held there" "gone since"]
  foreach row $stage_rows {
    puts [format "  %-26s %8s %14s %14s" {*}$row]
  }
} else {
  puts ""
  puts "by stage: no stage DEFs given (HOLD_STAGES)"
}

set limit [setting HOLD_LIMIT]
if {![string is digit -strict $limit]} {
  error "HOLD_LIMIT must be a whole number of cells, not '$limit'"
}
puts ""
puts "hold buffers: $total (limit $limit)"
if {$total > $limit} {
  puts "FAIL: $design_name has $total hold buffers, over the limit of $limit"
  exit 1
}
puts "pass: $design_name has $total hold buffers, within the limit of $limit"
