# Scan chain lengths of the stitched netlists, as plusargs for the shift simulation

if {[llength $argv] ni {2 3}} {
  puts stderr "usage: tclsh scripts/scan_chains.tcl OUT PARTITION_NETLIST \[TOP_NETLIST\]"
  exit 2
}
lassign $argv out_file partition_file top_file

# Netlist reading
# The netlists are written by OpenROAD: one module, one statement a cell,
# each pin given as .PIN(net), .PIN(bus[i]) or .PIN({bits, ...}) with the
# most significant bit first.
proc read_netlist {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {(?n)^module\s+(\S+)\s*\(} $text -> module]} {
    error "$path holds no module"
  }
  set netlist [dict create module $module widths {} cells {} outputs {}]
  set loads [dict create]

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+\[(\d+):(\d+)\]\s+(\S+)$} $statement -> direction msb lsb name]} {
      dict set netlist widths $name [expr {$msb - $lsb + 1}]
      if {$direction eq "output"} {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          dict set netlist outputs "$name\[$bit\]" 1
        }
      }
      continue
    }
    if {[regexp {^(input|output)\s+(\S+)$} $statement -> direction name]} {
      dict set netlist widths $name 1
      if {$direction eq "output"} {
        dict set netlist outputs $name 1
      }
      continue
    }
    if {[regexp {^(module|wire|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^assign\M} $statement]} {
      error "$path: assign statements are not read: $statement"
    }
    if {![regexp {^(\S+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
      if {$statement ne {}} {
        error "$path: statement not understood: [string range $statement 0 120]"
      }
      continue
    }
    set pins {}
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      # Escaped names lose their backslash, which Tcl's lists would read as an escape.
      set expression [string map {\\ {}} [string trim $expression]]
      if {[string match "\{*\}" $expression]} {
        set bits [lreverse [lmap bit [split [string range $expression 1 end-1] ,] {string trim $bit}]]
        for {set index 0} {$index < [llength $bits]} {incr index} {
          dict set pins "$pin\[$index\]" [lindex $bits $index]
        }
      } elseif {$expression ne {}} {
        dict set pins $pin $expression
      }
    }
    dict set netlist cells $instance [list $master $pins]
    dict for {pin net} $pins {
      dict lappend loads $net [list $instance $pin]
    }
  }
  dict set netlist loads $loads
  return $netlist
}

# Chain tracing
# A chain passes scan flops (SI to QN, inverting), buffers and inverters,
# and at the top each partition's chain j from scan_in[j] to scan_out[j].
# From every net the next stage is the one scan input that the net reaches
# through buffers and inverters; the functional loads are passed over.
proc is_scan_flop {master} { string match SDF* $master }
proc is_buffer {master} { regexp {^(BUF|HB)} $master }
proc is_inverter {master} { string match INV* $master }

proc next_stage {netlist net partitions} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inversions
    if {[string match {scan_out\[*\]} $current] && [dict exists $netlist outputs $current]} {
      lappend found [list port $current $inversions]
    }
    if {![dict exists $netlist loads $current]} {
      continue
    }
    foreach load [dict get $netlist loads $current] {
      lassign $load instance pin
      set master [lindex [dict get $netlist cells $instance] 0]
      set pins [lindex [dict get $netlist cells $instance] 1]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $instance $inversions]
      } elseif {[dict exists $partitions $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list partition $instance $inversions $chain]
      } elseif {([is_buffer $master] || [is_inverter $master]) && $pin eq "A" && [dict exists $pins Y]} {
        set output [dict get $pins Y]
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend queue [list $output [expr {$inversions + [is_inverter $master]}]]
        }
      }
    }
  }
  return $found
}

# Returns {flops inversions out_port}; partitions maps a partition module
# to its chains, chain -> {flops inversions out_port}.
proc trace_chain {netlist in_port partitions} {
  set net $in_port
  set flops 0
  set inversions 0
  set stages {}
  set visited [dict create]
  set last "the port $in_port"
  while 1 {
    set found [next_stage $netlist $net $partitions]
    if {[llength $found] == 0} {
      error "the chain from $in_port is broken after $last: net $net reaches no scan input and no scan_out"
    }
    if {[llength $found] > 1} {
      error "the chain from $in_port forks after $last: net $net reaches [llength $found] scan inputs or scan_out ports"
    }
    lassign [lindex $found 0] kind name stage_inversions chain
    incr inversions $stage_inversions
    switch $kind {
      port {
        return [list $flops $inversions $name $stages]
      }
      flop {
        if {[dict exists $visited $name]} {
          error "the chain from $in_port loops at $name"
        }
        dict set visited $name 1
        incr flops
        incr inversions
        set pins [lindex [dict get $netlist cells $name] 1]
        lappend stages [list $name [dict get $pins SI]]
        if {![dict exists $pins QN]} {
          error "the chain from $in_port is broken at $name: QN is not connected"
        }
        set net [dict get $pins QN]
        set last $name
      }
      partition {
        lassign [dict get $netlist cells $name] master pins
        lassign [dict get $partitions $master $chain] inner_flops inner_inversions inner_out
        if {$inner_out ne "scan_out\[$chain\]"} {
          error "chain $chain of $master ends at $inner_out"
        }
        if {![dict exists $pins $inner_out]} {
          error "$name/$inner_out is not connected"
        }
        incr flops $inner_flops
        incr inversions $inner_inversions
        lappend stages [list $name/$inner_out {}]
        set net [dict get $pins $inner_out]
        set last "$name/$inner_out"
      }
    }
  }
}

proc trace_level {netlist partitions} {
  set chains [dict create]
  set count [dict get $netlist widths scan_in]
  for {set chain 0} {$chain < $count} {incr chain} {
    dict set chains $chain [trace_chain $netlist "scan_in\[$chain\]" $partitions]
  }
  return $chains
}

# Spare flops (spare_*) stand on no chain and are counted apart.
proc scan_flop_count {netlist {spares 0}} {
  set count 0
  dict for {instance cell} [dict get $netlist cells] {
    if {[is_scan_flop [lindex $cell 0]] && [string match spare_* $instance] == $spares} {
      incr count
    }
  }
  return $count
}

proc chain_flops {chains} {
  set total 0
  dict for {chain record} $chains {
    incr total [lindex $record 0]
  }
  return $total
}

# Partition, then top
set failed [catch {
  set partition [read_netlist $partition_file]
  set partition_module [dict get $partition module]
  set partition_chains [trace_level $partition {}]
  set levels [list $partition_module $partition $partition_chains]
  if {$top_file ne {}} {
    set top [read_netlist $top_file]
    set top_chains [trace_level $top [dict create $partition_module $partition_chains]]
    lappend levels [dict get $top module] $top $top_chains
  }
} message]
if {$failed} {
  puts "FAIL: $message"
  exit 1
}

# Every scan flop of a level must be on one of its own chains. At the top
# the partitions' flops are taken off the count of each chain.
set failed 0
foreach {module netlist chains} $levels {
  set copies 0
  dict for {instance cell} [dict get $netlist cells] {
    if {[lindex $cell 0] eq $partition_module} {
      incr copies
    }
  }
  set own_on_chains [expr {$module eq $partition_module ? 0 : -$copies * [chain_flops $partition_chains]}]
  incr own_on_chains [chain_flops $chains]
  dict for {chain record} $chains {
    lassign $record flops inversions out_port
    if {$out_port ne "scan_out\[$chain\]"} {
      puts "FAIL: $module chain $chain from scan_in\[$chain\] ends at $out_port"
      set failed 1
    }
    puts [format "%-18s chain %2d: %5d flops, %s" $module $chain $flops \
      [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  }
  set own_flops [scan_flop_count $netlist]
  if {$own_on_chains != $own_flops} {
    puts "FAIL: $module has $own_flops scan flops of its own, and its chains pass $own_on_chains of them"
    set failed 1
  }
  puts "$module: $own_flops scan flops on its chains, [scan_flop_count $netlist 1] spare flops on none"
}
if {$failed} {
  exit 1
}

# Plusargs of the top chains, or of the partition's when it runs alone,
# and beside them the partition's chains stage by stage: chain, position,
# flop and the net on its SI pin.
set chains [lindex $levels end]
set channel [open $out_file w]
dict for {chain record} $chains {
  lassign $record flops inversions
  puts $channel "+chain_length_$chain=$flops +chain_invert_$chain=[expr {$inversions % 2}]"
}
close $channel
set channel [open [file rootname $out_file].stages w]
dict for {chain record} $partition_chains {
  set position 0
  foreach stage [lindex $record 3] {
    puts $channel [list $chain [incr position] {*}$stage]
  }
}
close $channel
puts "wrote $out_file and [file rootname $out_file].stages"
