source flow/scripts/load.tcl
read_db $out/8_1_eco.odb
source $platform/setRC.tcl
source flow/scripts/extract.tcl
source flow/scripts/reports.tcl
source flow/$block/clock.tcl

# Netlist readers refuse a cell that shares its name with a net, as the
# clock stage's hand-built buffers do, so such cells are renamed.
set block_db [ord::get_db_block]
set renamed 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[$block_db findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "renamed $renamed cells that shared a net's name"

# the databases that sign-off and the views read, written before extraction,
# which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $filler_cells $out/final.v

# parasitics from the kit's extraction rules, at nominal and scaled by the
# sign-off corners' RC spread for the slow and fast corners
extract_corners $out/final {typ slow fast}

# timing at the loaded corner with extracted parasitics
read_constraints [constraints_file]
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [constraints_file]
set_clock_uncertainty -setup $setup_uncertainty_ns [all_clocks]
read_spef $out/final_$corner.spef
write_slack_summary $out/reports/final_summary_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/reports/final_timing_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/reports/final_timing_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical_$corner.rpt
report_area $out/reports/final_area.txt
set stream [open $out/reports/final_summary_$corner.txt]
puts [read $stream]
close $stream
