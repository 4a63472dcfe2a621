# Partition copy in which chain 1 skips its first flop and chain 2 starts from a constant

lassign $argv stages_file netlist_file out_file

set channel [open $stages_file]
set stages [dict create]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 4} {
    lassign $line chain position flop net
    dict set stages $chain $position $net
  }
}
close $channel

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Each edit must hit exactly one pin, or the fault is not the one described.
proc replace_once {text from to} {
  set count [regsub -all -- [string map {\\ \\\\ [ \\[ ] \\] . \\. ( \\( ) \\) $ \\$} $from] $text $to result]
  if {$count != 1} {
    error "the fault was not planted: '$from' occurs $count times"
  }
  return $result
}
set text [replace_once $text ".SI([dict get $stages 1 2])" ".SI([dict get $stages 1 1])"]
set text [replace_once $text ".SI([dict get $stages 2 1])" ".SI(1'b0)"]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "planted: chain 1 skips its first flop, chain 2 starts from a constant"
