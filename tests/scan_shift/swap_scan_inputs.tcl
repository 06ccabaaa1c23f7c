# swaps the scan inputs of two chip-level flops in chains 0 and 1
# usage: tclsh swap_scan_inputs.tcl NETLIST CHAINS OUTPUT
lassign $argv netlist chains output

set stream [open $chains]
set picked {}
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 7 || [lindex $fields 2] ne "flop" || [lindex $fields 1] < 20} {
    continue
  }
  set chain [lindex $fields 0]
  if {$chain in {0 1} && ![dict exists $picked $chain]} {
    dict set picked $chain [lindex $fields 3]
  }
}
close $stream
if {[dict size $picked] != 2} {
  error "no flops of chains 0 and 1 in $chains"
}

set stream [open $netlist]
set text [read $stream]
close $stream

# instance text and its scan input, by the name in the database
proc scan_input {text name} {
  set plain [string map {\\ {}} $name]
  set start [string first " \\$plain " $text]
  if {$start < 0} {
    set start [string first " $plain (" $text]
  }
  if {$start < 0} {
    error "instance $name not found"
  }
  set end [string first ");" $text $start]
  if {![regexp -indices {\.SCD\(([^)]*)\)} [string range $text $start $end] -> connection]} {
    error "instance $name has no SCD"
  }
  return [list [expr {$start + [lindex $connection 0]}] [expr {$start + [lindex $connection 1]}]]
}

lassign [scan_input $text [dict get $picked 0]] first_start first_end
lassign [scan_input $text [dict get $picked 1]] second_start second_end
set first [string range $text $first_start $first_end]
set second [string range $text $second_start $second_end]
if {$first_start > $second_start} {
  set text [string replace $text $first_start $first_end $second]
  set text [string replace $text $second_start $second_end $first]
} else {
  set text [string replace $text $second_start $second_end $first]
  set text [string replace $text $first_start $first_end $second]
}
puts "swapped SCD of [dict get $picked 0] ($first) and [dict get $picked 1] ($second)"

set stream [open $output w]
puts -nonewline $stream $text
close $stream
