source flow/scripts/load.tcl
read_db $out/5_place.odb
source $platform/setRC.tcl

# The driving cell would be counted into every arc of the model, so the
# views are written from a copy of the constraints without it.
set stream [open [constraints_file]]
set lines [split [read $stream] \n]
close $stream
set stream [open $out/abstract.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $stream $line
  }
}
close $stream
read_constraints $out/abstract.sdc

estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
