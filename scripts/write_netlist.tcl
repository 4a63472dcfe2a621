# Netlist of a placed or routed DEF, for the scan simulation and flat timing

source flow/common/kit.tcl

read_kit_lefs
foreach lef [split [expr {[info exists ::env(NETLIST_LEFS)] ? $::env(NETLIST_LEFS) : ""}]] {
  if {$lef ne {}} {
    read_lef $lef
  }
}
if {![file exists $::env(NETLIST_DEF)]} {
  error "$::env(NETLIST_DEF) does not exist"
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap have no function, and the cell models read from
# Liberty have no module for them.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
