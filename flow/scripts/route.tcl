source flow/scripts/load.tcl
read_db $out/7_grt.odb
source $platform/setRC.tcl
source flow/scripts/extract.tcl

# Parasitics and netlist readers mistake a cell that shares its name with a
# net, as the clock stage's hand-built buffers do, so such cells are renamed.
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
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# plain fill in every gap, before the router, so that it sees the rails whole
set_placement_padding -global -left 0 -right 0
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# detailed route
set start [clock seconds]
detailed_route -output_drc $out/reports/drt_violations.rpt \
  -droute_end_iter $drt_end_iterations -verbose 1
puts "detailed_route [expr {[clock seconds] - $start}] s"
write_db $out/8_0_drt.odb

# nets near an antenna limit after routing get diodes and another route of
# the nets they touch, for at most three rounds
proc count_antenna_nets {} {
  utl::teeStringBegin
  check_antennas -report_file $::out/reports/antenna_route.rpt
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    utl::error FLW 70 "check_antennas printed no count"
  }
  return $nets
}
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  set diodes [repair_antenna_margin]
  filler_placement $filler_cells
  connect_supplies
  if {$diodes == 0} {
    break
  }
  check_placement -verbose
  set start [clock seconds]
  detailed_route -output_drc $out/reports/drt_violations.rpt \
    -droute_end_iter $drt_end_iterations -verbose 1
  puts "detailed_route after antenna repair round $round ($diodes diodes) [expr {[clock seconds] - $start}] s"
}
puts "antenna violations after routing: [count_antenna_nets]"

write_db $out/8_route.odb

# parasitics for the hold check of the engineering-change stage; extraction
# alters the wires, so it follows the write
extract_corners $out/route {slow fast}
