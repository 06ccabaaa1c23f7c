# die and core: the frozen outline of the setup file; the cells expected
# after routing are reported against it
set keepout_area [expr {$keepout_size * $keepout_size}]
set io_depth [expr {$seal_ring + $bond_pad + $pad_depth}]
foreach {value grid} [list $core_x $site_width $core_y $row_height $core_width $site_width $core_height $row_height] {
  if {abs([snap $value $grid] - $value) > 1e-6} {
    utl::error FLW 55 "frozen outline figure $value is off the $grid um grid"
  }
}
puts [format "expected utilization %.1f%% of the frozen core" \
  [expr {100 * ($placed_cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
puts [format "die %.2f um square, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_side $core_width $core_height $core_x $core_y]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y $core_right $core_top]
make_kit_tracks

# pad ring
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring + $bond_pad}]

# Signal pads are found by the port on their pad pin, supply pads by their
# cell, their side's letter in the name and then the order of their names.
array set supply_master {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}
foreach token [array names supply_master] {
  set supply_pads($token) {}
}
foreach inst [$block getInsts] {
  foreach token [array names supply_master] {
    if {[[$inst getMaster] getName] eq $supply_master($token)} {
      lappend supply_pads($token) [$inst getName]
    }
  }
}
foreach token [array names supply_pads] {
  set supply_pads($token) [lsort $supply_pads($token)]
}

array set row_letter {IO_WEST w IO_NORTH n IO_EAST e IO_SOUTH s}

proc pad_of {token row} {
  global supply_pads row_letter
  if {[info exists supply_pads($token)]} {
    set index [lsearch -glob $supply_pads($token) "pad_$row_letter($row)*"]
    if {$index < 0} {
      utl::error FLW 50 "no $token pad left for $row"
    }
    set name [lindex $supply_pads($token) $index]
    set supply_pads($token) [lreplace $supply_pads($token) $index $index]
    return $name
  }
  set port [[ord::get_db_block] findBTerm $token]
  if {$port == "NULL"} {
    utl::error FLW 51 "no port $token"
  }
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "CORE" && [[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 52 "port $token reaches no pad"
}

# a pad's location is its lower or left edge along the row
proc place_pad_row {row tokens first pitch} {
  set location $first
  foreach token $tokens {
    place_pad -row $row -location $location [pad_of $token $row]
    set location [expr {$location + $pitch}]
  }
}

# frame macros: m = {band, bank}; banks 0 and 1 above each channel face down,
# banks 3 and 2 below it face up
set frames {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    if {![regexp $frame_macro_pattern [$inst getName] -> index]} {
      utl::error FLW 53 "frame macro [$inst getName] has no index in its name"
    }
    set frame($index) $inst
  }
}
if {[array size frame] != 8} {
  utl::error FLW 54 "expected eight frame macros, found [array size frame]"
}
set macro_width [ord::dbu_to_microns [[$frame(0) getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$frame(0) getMaster] getHeight]]
set column_x(0) [snap [expr {$core_x + $macro_edge}] $site_width]
set column_x(1) [snap [expr {$column_x(0) + $macro_width + $macro_column_gap}] $site_width]
set row_y(0) [expr {$core_top - $macro_edge_north - $macro_height}]
set row_y(1) [expr {$row_y(0) - $channel_height - $macro_height}]
set row_y(2) [expr {$row_y(1) - $back_gap - $macro_height}]
set row_y(3) [expr {$row_y(2) - $channel_height - $macro_height}]
foreach row {0 1 2 3} {
  set row_y($row) [expr {floor($row_y($row) / $row_height) * $row_height}]
}
array set bank_column {0 0 1 1 2 1 3 0}
array set bank_below {0 0 1 0 2 1 3 1}
foreach index [lsort -integer [array names frame]] {
  set band [expr {$index / 4}]
  set bank [expr {$index % 4}]
  set row [expr {2 * $band + $bank_below($bank)}]
  set orientation [expr {$bank_below($bank) ? "MX" : "R0"}]
  place_block $frame($index) $column_x($bank_column($bank)) $row_y($row) $orientation
}
set channel_centre(0) [expr {($row_y(0) + $row_y(1) + $macro_height) / 2}]
set channel_centre(1) [expr {($row_y(2) + $row_y(3) + $macro_height) / 2}]
set frame_east [expr {$column_x(1) + $macro_width}]

# partition
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set east_region [expr {$core_x + $core_width / 2}]
    place_block $inst [snap [expr {$east_region + $partition_gap_west}] $site_width] \
      [snap [expr {$core_y + $partition_gap_south}] $row_height] R0
  }
}

# west: video centred on the band 1 channel, core supplies above and below
set pad_width [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set video_first [expr {round($channel_centre(1) - ($pad_pitch * ([llength $video_pads] - 1) + $pad_width) / 2)}]
place_pad_row IO_WEST $video_pads $video_first $pad_pitch
set io_length [expr {$die_side - 2 * ($seal_ring + $bond_pad + $pad_depth)}]
# the northern pair is mirrored, as the pads are numbered (w23 VSS, w24 VDD)
foreach fraction $west_supply_fractions tokens [list $west_supply_pads [lreverse $west_supply_pads]] {
  set first [expr {round($seal_ring + $bond_pad + $pad_depth + $fraction * $io_length)}]
  place_pad_row IO_WEST $tokens $first $pad_pitch
}

# north and east: the panel group round the corner, clear of the keep-out
set keepout_x [expr {$core_right - $keepout_size}]
set keepout_y [expr {$core_top - $keepout_size}]
set north_tokens [lrange $panel_pads 0 [expr {$north_panel_pads - 1}]]
set east_tokens [lrange $panel_pads $north_panel_pads end]
set north_first [expr {floor($keepout_x - $pad_width - $north_pad_pitch * ($north_panel_pads - 1))}]
place_pad_row IO_NORTH $north_tokens $north_first $north_pad_pitch
set monitor_first [expr {round($keepout_x + $keepout_size / 2 - ($pad_pitch + $pad_width) / 2)}]
place_pad_row IO_NORTH $monitor_pads $monitor_first $pad_pitch
place_pad_row IO_EAST $east_tokens [expr {floor($keepout_y - $pad_pitch)}] [expr {-$pad_pitch}]

# south: control and test in the eastern half, placed from the east end
set south_first [expr {round($die_side / 2 + 5) + $south_pad_pitch * ([llength $south_pads] - 1)}]
place_pad_row IO_SOUTH $south_pads $south_first [expr {-$south_pad_pitch}]

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set ring_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend ring_pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] [get_cells $ring_pads]

# Signals stay on Metal1 to Metal5, so a signal port's pin is drawn on the
# bond pad's Metal5 rather than its TopMetal2; supply ports keep TopMetal2.
set port_layer [[ord::get_db_tech] findLayer $max_signal_layer]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $pin $port_layer {*}$box
    }
    $pin setPlacementStatus $status
  }
}
remove_io_rows

# keep-out: no cells, and no Metal1 to Metal5
set dbu [$block getDbUnitsPerMicron]
set keepout [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cut_rows ignores placement blockages: rows end at the keep-out, so that no
# Metal1 rail enters it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orientation [$row getOrient]
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites [$site getWidth]
  }
}
