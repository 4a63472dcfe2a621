# SLVT share of the standard cells of a level and the copies of its partition

source flow/common/kit.tcl

# SLVT limit of the plan, section Budgets
set limit_pct 35.0

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne {}} {
    return $::env($name)
  }
  return $default
}

proc read_design {path top_variable} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  if {[string match *.def $path]} {
    read_def $path
  } elseif {[string match *.v $path]} {
    set top [setting $top_variable]
    if {$top eq {}} {
      error "$path is a netlist, so $top_variable must name its module"
    }
    read_verilog $path
    link_design $top
  } else {
    error "$path is neither a DEF nor a netlist (.v)"
  }
  return [ord::get_db_block]
}

# Taps, fill and decap (CORE SPACER in the kit) are physical cells without
# a logic function, so they stay out of the share with the macros.
proc count_cells {block} {
  set counts [dict create SL 0 L 0 R 0 macros {} taps 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict lappend counts macros $name
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict incr counts taps
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fill
    } elseif {[regexp {_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      error "cell [$inst getName] of $name has no threshold flavour in its name"
    }
  }
  return $counts
}

proc cells_of {counts} {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
}

read_kit_lefs

foreach lef [setting VT_LEFS] {
  read_lef $lef
}
set design_path [setting VT_DESIGN]
if {$design_path eq {}} {
  error "VT_DESIGN names no DEF or netlist"
}
set design_block [read_design $design_path VT_DESIGN_TOP]
set design_name [$design_block getName]
set design_counts [count_cells $design_block]

# The partition comes second and from its DEF. Read first, its block would
# stand in the Verilog reader's library and be linked into a top netlist as
# a module rather than as the abstract.
set partition_path [setting VT_PARTITION]
set partition_name {}
if {$partition_path ne {}} {
  if {![string match *.def $partition_path]} {
    error "VT_PARTITION must be the partition's DEF, not $partition_path"
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  set partition_block [read_design $partition_path {}]
  set partition_name [$partition_block getName]
  set partition_counts [count_cells $partition_block]
}

# Rows of the table: the level's own cells, then each copy of the partition
set rows [list [list "$design_name (own cells)" 1 $design_counts]]
set copies [llength [lsearch -all -exact [dict get $design_counts macros] $partition_name]]
if {$partition_path ne {}} {
  if {$copies == 0} {
    error "$design_name holds no instance of $partition_name"
  }
  lappend rows [list $partition_name $copies $partition_counts]
} else {
  set blocks [lsort -unique [dict get $design_counts macros]]
  foreach memory $memory_masters {
    set blocks [lsearch -all -inline -not -exact $blocks $memory]
  }
  if {$blocks ne {}} {
    error "$design_name holds the hardened blocks $blocks, so VT_PARTITION must name the partition's layout"
  }
}

set line [string repeat - 86]
puts "SLVT share of standard cells (taps, fill, decap and macros left out)"
puts $line
puts [format "%-30s %6s %9s %9s %9s %9s %8s" level copies SLVT LVT RVT cells "SLVT %"]
puts $line
set total [dict create SL 0 L 0 R 0]
set left_out {}
foreach row $rows {
  lassign $row label count counts
  set cells [cells_of $counts]
  set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  puts [format "%-30s %6d %9d %9d %9d %9d %8.1f" $label $count \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] $cells $share]
  foreach flavour {SL L R} {
    dict set total $flavour [expr {[dict get $total $flavour] + $count * [dict get $counts $flavour]}]
  }
  lappend left_out [format "left out of %s: %d taps, %d fill and decap, %d macros" $label \
    [dict get $counts taps] [dict get $counts fill] [llength [dict get $counts macros]]]
}
set cells [cells_of $total]
if {$cells == 0} {
  error "no standard cells found in $design_path"
}
set share [expr {100.0 * [dict get $total SL] / $cells}]
puts $line
puts [format "%-30s %6s %9d %9d %9d %9d %8.1f" "whole design" {} \
  [dict get $total SL] [dict get $total L] [dict get $total R] $cells $share]
puts $line
puts [join $left_out \n]

if {$share > $limit_pct} {
  puts [format "FAIL: SLVT is %.1f%% of the cells of %s, over the limit of %.1f%%" $share $design_name $limit_pct]
  exit 1
}
puts [format "pass: SLVT is %.1f%% of the cells of %s, within %.1f%%" $share $design_name $limit_pct]
