# Prepares the eqcheck job of one level:
# tclsh tools/equiv_job.tcl LEVEL NETLIST FOLDER STITCHED LIBERTY...
# FOLDER already holds in/ref.v with its .boxes and .found files, and in/stages.

lassign $argv level netlist folder stitched
set libraries [lrange $argv 4 end]

# Netlist copy
# Once the chains are stitched, scan_out carries the chains, which the RTL
# lacks, so the port goes from the copy as it went from the reference.
set file [open $netlist]
set text [read $file]
close $file
if {$stitched} {
  regexp -indices {module\s+\S+\s*\([^;]*\);} $text header
  set head [string range $text {*}$header]
  if {![regsub {,\s*scan_out\M|\mscan_out\s*,\s*} $head {} head]} {
    error "$netlist: no scan_out in the port list of its module"
  }
  set text [string replace $text {*}$header $head]
  if {![regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text]} {
    error "$netlist: no declaration of scan_out"
  }
}
set file [open $folder/in/net.v w]
puts -nonewline $file $text
close $file

# An x that the RTL writes may take any value in the netlist.
set file [open $folder/in/ref.v.found]
set findings [read $file]
close $file
set golden_x free
foreach kind {x undriven full_case parallel_case} {
  if {[regexp -line "^$kind\\M" $findings]} {
    set golden_x dont_care
  }
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
if {$level eq "burst_correlator"} {
  # Two clocks: glitches and crossings are left to sign-off's crossings check.
  puts $job "clock: \[clk, pclk\]"
  puts $job "control_rule: off"
} else {
  puts $job "clock: \[clk\]"
}
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: $env(THREADS)"
puts $job "budget_wall_s: 1200"
close $job
