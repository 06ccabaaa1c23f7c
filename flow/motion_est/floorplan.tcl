# die and core: the frozen outline of the setup file
foreach {value grid} [list $core_x $site_width $core_y $row_height $core_width $site_width $core_height $row_height] {
  if {abs([snap $value $grid] - $value) > 1e-6} {
    utl::error FLW 11 "frozen outline figure $value is off the $grid um grid"
  }
}
set margin_x $core_x
set margin_y $core_y
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, expected utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# projection macros against the east edge, the first along the south with its
# pins up and the second along the north with its pins down, so both face the logic
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 2} {
  utl::error FLW 10 "expected two projection macros, found [llength $memories]"
}
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set memory_width [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getHeight]]
set memory_x [expr {$core_right - $memory_width}]
place_block [lindex $memories 0] $memory_x $margin_y MX
place_block [lindex $memories 1] $memory_x [expr {$core_top - $memory_height}] R0

# signal pins face the top's logic; the north edge is open only west of the upper macro
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2 \
  -exclude bottom:* -exclude right:* \
  -exclude top:[expr {$memory_x - $macro_halo}]-$die_width

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
