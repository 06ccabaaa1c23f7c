source flow/scripts/load.tcl

# one mode a session, since the constraints create their clocks once
set mode $::env(SIGNOFF_MODE)
set destination $::env(HANDOFF_SDC)

read_db $out/final.odb
source $platform/setRC.tcl
read_spef $out/final_$corner.spef

# The port budgets name the register nearest the clock's mean arrival, which
# is only known with the tree and its parasitics, so the constraints are read
# once for the tree and again with it propagated.
read_constraints [constraints_file]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [constraints_file]

set written $destination.written
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# The writer names the loaded corner's library for a cell derate, which no
# session at another corner has, so any library is matched instead.
regsub -all "get_lib_cells \\{\[^/\]+/" $body "get_lib_cells \{*/" body

set stream [open $destination w]
puts $stream "# $top, mode $mode: written by flow/scripts/handoff_sdc.tcl from [constraints_file]"
puts $stream "# on the final database, with the $corner corner's parasitics for the reference pins"
puts -nonewline $stream $body
close $stream
puts "handoff sdc: $destination"
