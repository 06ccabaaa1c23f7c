# a copy of the chip netlist without its partition instance
lassign $argv source target partition
set input [open $source]
set output [open $target w]
set removing 0
set removed 0
while {[gets $input line] >= 0} {
  if {!$removing && [regexp "^\\s*$partition\\s" $line]} {
    set removing 1
    incr removed
  }
  if {$removing} {
    if {[regexp {\);\s*$} $line]} {
      set removing 0
    }
    continue
  }
  puts $output $line
}
close $input
close $output
puts "$removed $partition instance removed in $target"
