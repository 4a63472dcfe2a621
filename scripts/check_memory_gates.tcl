# Clock gates of the memories in a routed partition: openroad -exit with
# MEMORY_GATES_DEF

source flow/common/kit.tcl

# Clock pins of each memory and the enable that belongs to each
set enable_of {
  fakeram_256x64     {clk ce_in}
  fakeregfile_128x64 {wclk wen_in rclk ren_in}
}
set clock_port clk
set depth_limit 64

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUFx|HB\d)} $master]} {
    return buffer
  } elseif {[regexp {^(INVx|CKINVDCx)} $master]} {
    return inverter
  } elseif {[regexp {^ICGx} $master]} {
    return gate
  } elseif {[regexp {^TIELO} $master]} {
    return low
  } elseif {[regexp {^TIEHI} $master]} {
    return high
  }
  return other
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# What drives a net: an output pin, an input port or a supply. A net with
# no driver or with several is an error for the caller to report.
proc net_driver {net} {
  set sig_type [$net getSigType]
  if {$sig_type eq "GROUND"} {
    return [list low [$net getName]]
  } elseif {$sig_type eq "POWER"} {
    return [list high [$net getName]]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] == 0} {
    error "net [$net getName] has no driver"
  } elseif {[llength $drivers] > 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Walk back from an input pin through buffers, and through inverters where
# allowed, to the first other driver. Returns the driver with the number of
# buffers and inverters passed.
proc trace_back {iterm through_inverters} {
  global depth_limit
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[pin_name $iterm] is unconnected"
  }
  set buffers 0
  set inverters 0
  for {set step 0} {$step < $depth_limit} {incr step} {
    set driver [net_driver $net]
    lassign $driver kind object
    if {$kind ne "pin"} {
      return [list $driver $buffers $inverters]
    }
    set inst [$object getInst]
    set cell [cell_kind $inst]
    if {$cell eq "buffer"} {
      incr buffers
    } elseif {$cell eq "inverter" && $through_inverters} {
      incr inverters
    } else {
      return [list $driver $buffers $inverters]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$inst getName] has no connected input A"
    }
    set net [$input getNet]
  }
  error "more than $depth_limit buffers behind [pin_name $iterm]"
}

proc describe {driver} {
  lassign $driver kind object
  if {$kind eq "pin"} {
    set inst [$object getInst]
    return "[pin_name $object] ([[$inst getMaster] getName])"
  } elseif {$kind eq "port"} {
    return "port [$object getName]"
  }
  return "supply net $object"
}

proc stages {buffers inverters} {
  set text "$buffers buffer[expr {$buffers == 1 ? {} : {s}}]"
  if {$inverters > 0} {
    append text " and $inverters inverter[expr {$inverters == 1 ? {} : {s}}]"
  }
  return $text
}

# The constant behind a pin, or {} when it is not tied
proc tied_value {driver} {
  lassign $driver kind object
  if {$kind in {low high}} {
    return $kind
  }
  if {$kind eq "pin" && [cell_kind [$object getInst]] in {low high}} {
    return [cell_kind [$object getInst]]
  }
  return {}
}

# One memory clock pin. Returns the gate, the problems found and a short
# account of a good pin.
proc check_clock_pin {memory clock_pin enable_pin} {
  global clock_port
  set problems {}
  set clock_iterm [$memory findITerm $clock_pin]
  set enable_iterm [$memory findITerm $enable_pin]
  if {$clock_iterm eq "NULL" || $enable_iterm eq "NULL"} {
    return [list {} [list "the master has no pin $clock_pin or $enable_pin"] {}]
  }

  # Gated clock from an ICG
  lassign [trace_back $clock_iterm 1] driver buffers inverters
  lassign $driver kind object
  if {$kind ne "pin" || [cell_kind [$object getInst]] ne "gate" || [[$object getMTerm] getName] ne "GCLK"} {
    return [list {} [list "driven by [describe $driver] through [stages $buffers $inverters], not by a clock gate"] {}]
  }
  set gate [$object getInst]
  set account "gate [$gate getName] through [stages $buffers $inverters]"
  if {$inverters % 2} {
    lappend problems "inverted by [stages $buffers $inverters] after [$gate getName]"
  }

  # Test enable tied low
  if {[catch {trace_back [$gate findITerm SE] 0} traced]} {
    lappend problems "SE: $traced"
  } else {
    set driver [lindex $traced 0]
    if {[tied_value $driver] ne "low"} {
      lappend problems "SE is driven by [describe $driver], not tied low"
    } else {
      append account ", SE tied low"
    }
  }

  # Gate enable and memory enable from one source, with as many inversions
  # modulo two, since repair may buffer a net with a pair of inverters
  if {[catch {trace_back [$gate findITerm ENA] 1} traced]} {
    lappend problems "ENA: $traced"
  } elseif {[catch {trace_back $enable_iterm 1} enable_traced]} {
    lappend problems "$enable_pin: $enable_traced"
  } else {
    set gate_source [lindex $traced 0]
    set enable_source [lindex $enable_traced 0]
    if {[tied_value $gate_source] ne {}} {
      lappend problems "ENA is tied [tied_value $gate_source] by [describe $gate_source]"
    } elseif {[describe $gate_source] ne [describe $enable_source]} {
      lappend problems "ENA comes from [describe $gate_source] but $enable_pin from [describe $enable_source]"
    } elseif {[lindex $traced 2] % 2 != [lindex $enable_traced 2] % 2} {
      lappend problems "ENA and $enable_pin come from [describe $gate_source], one of them inverted"
    } else {
      append account ", ENA and $enable_pin from [describe $gate_source]"
    }
  }

  # Gate clock on the tree from the clock port
  if {[catch {trace_back [$gate findITerm CLK] 1} traced]} {
    lappend problems "CLK: $traced"
  } else {
    lassign $traced driver buffers inverters
    lassign $driver kind object
    if {$kind ne "port" || [$object getName] ne $clock_port} {
      lappend problems "CLK is driven by [describe $driver], not by the tree from port $clock_port"
    } elseif {$inverters % 2} {
      lappend problems "CLK is inverted by [stages $buffers $inverters] from port $clock_port"
    } else {
      append account ", CLK from port $clock_port through [stages $buffers $inverters]"
    }
  }
  return [list $gate $problems $account]
}

# A layout that cannot be read fails the check like a bad one.
if {[catch {
  read_kit_lefs
  read_def $::env(MEMORY_GATES_DEF)
} message]} {
  puts "fail: the layout could not be read: $message"
  exit 1
}
set block [ord::get_db_block]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

# Every clock pin of every memory
set results {}
set users [dict create]
set failed 0
foreach memory $memories {
  set master [[$memory getMaster] getName]
  if {![dict exists $enable_of $master]} {
    lappend results [list $memory {} {} [list "no clock pins are known for the block $master"] {}]
    continue
  }
  foreach {clock_pin enable_pin} [dict get $enable_of $master] {
    if {[catch {check_clock_pin $memory $clock_pin $enable_pin} outcome]} {
      set outcome [list {} [list $outcome] {}]
    }
    lassign $outcome gate problems account
    lappend results [list $memory $clock_pin $gate $problems $account]
    if {$gate ne {}} {
      dict lappend users [$gate getName] [list [$memory getName] $clock_pin]
    }
  }
}

# One gate for one memory only
foreach result $results {
  lassign $result memory clock_pin gate problems account
  set line [expr {$clock_pin eq {} ? [$memory getName] : "[$memory getName]/$clock_pin"}]
  if {$gate ne {}} {
    foreach user [dict get $users [$gate getName]] {
      lassign $user other_memory other_pin
      if {$other_memory ne [$memory getName]} {
        lappend problems "gate [$gate getName] also clocks $other_memory/$other_pin"
      }
    }
  }
  if {$problems eq {}} {
    puts "gated: $line: $account"
  } else {
    incr failed
    puts "FAIL: $line: [join $problems {; }]"
  }
}

set pins [llength $results]
if {$memories eq {}} {
  puts "fail: no memory in [$block getName]"
  exit 1
} elseif {$failed > 0} {
  puts "fail: $failed of $pins memory clock pins in [$block getName]"
  exit 1
}
puts "pass: $pins clock pins of [llength $memories] memories in [$block getName], each behind a clock gate of its own"
