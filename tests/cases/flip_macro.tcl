# a copy of the placed chip with one frame macro turned away from its channel
# and one scan flop's scan input cut off its chain
set_thread_count 4
read_db build/joplin_fsc/5_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "flipped [$inst getName] to [$inst getOrient]"
    break
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL" && ![string match "*tie*" [[$scan_input getNet] getName]]} {
      $scan_input disconnect
      puts "cut the scan input of [$inst getName]"
      break
    }
  }
}
write_db build/joplin_fsc/broken.odb
