set block $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$block/setup.tcl
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file $::env(SDC_FILE)
}
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
if {$pad_ring} {
  foreach lef $io_lefs {
    read_lef $lef
  }
}
foreach partition $partitions {
  read_lef build/$partition/$partition.lef
}

# one corner, or several for a stage that repairs them together (CORNERS)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
set corner_option {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
}
foreach library_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $library_corner]
  }
  read_liberty {*}$corner_option [cell_lib $library_corner]
  foreach master $macro_masters {
    read_liberty {*}$corner_option [sram_lib $master $library_corner]
  }
  if {$pad_ring} {
    read_liberty {*}$corner_option [io_lib $library_corner]
  }
  foreach partition $partitions {
    read_liberty {*}$corner_option build/$partition/${partition}_$library_corner.lib
  }
}

# sta warnings about objects that match nothing fail the run
proc read_constraints {sdc} {
  utl::teeStringBegin
  set status [catch {source $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    utl::error FLW 1 "reading $sdc: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(not found|matched no|no matches).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 2 "$sdc names objects that match nothing: [join $unmatched {; }]"
  }
}

proc constraints_file {} {
  global sdc_file out block
  if {[file exists $sdc_file]} {
    return $sdc_file
  }
  utl::warn FLW 3 "$sdc_file not written yet, using $out/scratch.sdc"
  return $out/scratch.sdc
}

# The router's cumulative antenna ratio leaves out the gate pin's Metal1,
# which the kit's deck counts, so a net that the router put at 199.6 was
# 200.3 in the deck (partition of run f21). Every net within 10% of a limit
# therefore gets a diode, not only the nets over it, and the caller routes
# again while this adds any.
proc repair_antenna_margin {} {
  set block [ord::get_db_block]
  set before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::antenna_diode]]
  repair_antennas $::antenna_diode -iterations 1 -ratio_margin 10
  set after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::antenna_diode]]
  return [expr {$after - $before}]
}

proc report_area {file} {
  set stream [open $file w]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $::filler_cells} {
      continue
    } elseif {[$master isCore]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts $stream [format "standard cells %d area %.0f um2" $cells $cell_area]
  puts $stream [format "macros %d area %.0f um2" $macros $macro_area]
  close $stream
  puts [format "standard cells %d area %.0f um2, macros %d area %.0f um2" $cells $cell_area $macros $macro_area]
}

# tracks on the cells' own grid
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc place_block {inst x y orientation} {
  set master [$inst getMaster]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# global_connect skips dont_touch instances, so the kit cells are released for it
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

proc count_open_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        if {$open < 20} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  return $open
}
