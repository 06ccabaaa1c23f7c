source flow/scripts/load.tcl
read_db $out/2_floorplan.odb

# every flop becomes its scan twin here, because scan_replace crashes once
# the power grid is built; scan_stitch.tcl links the chains after global
# placement
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
set report [open $out/reports/scan.txt w]
puts $report "scan flops $scan"
puts $report "other flops $plain"
close $report
puts "scan flops $scan, other flops $plain"
if {$plain} {
  utl::error FLW 20 "$plain flops have no scan twin"
}
report_area $out/reports/scan_area.txt

write_db $out/3_scan.odb
