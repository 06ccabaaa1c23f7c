source flow/scripts/load.tcl
read_db $out/$::env(ECO_IN)
source $platform/setRC.tcl
source flow/scripts/extract.tcl
source flow/scripts/reports.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# timing on the parasitics extracted after routing, at each loaded corner
proc time_routed {} {
  global out corners
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $out/$::env(ECO_SPEF)_$spef_corner.spef
  }
}

read_constraints [constraints_file]
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [constraints_file]
set_clock_uncertainty -setup $setup_uncertainty_ns [all_clocks]
# Two corners in one session mix the forwarded clock's latency (slow data
# against a fast strobe), so the panel outputs are judged one corner at a
# time by the panel skew script and kept out of repair here.
if {[llength $panel_ports]} {
  set_false_path -to [get_ports $panel_ports]
}
time_routed
write_slack_summary $out/reports/$::env(ECO_OUT_SPEF)_before.txt

# the block's own changes
set eco_changed 0
set eco_repair_design_options {}
set eco_diode_drivers {}
set eco_cap_margin ""
set eco_macro_slew_margin ""
set eco_split_buffer sg13g2_buf_4
set eco_hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
# ECO_ALIGN_TEST: a round in capture that aligns the test clock branches and
# repairs nothing else (the block's eco_align_test_plan and _apply)
set eco_align_test [expr {[info exists ::env(ECO_ALIGN_TEST)] && $::env(ECO_ALIGN_TEST)}]
source flow/$block/eco.tcl

# Setup slack in the functional mode of each register input, from a file
# that flow/scripts/func_slack.tcl wrote on this round's input (ECO_FUNC_SLACK).
# A round in another mode guards its delay cells with it, since a delay cell
# at a register input slows every functional path into it. The file lists
# every input under its stated bound; an input not listed has at least that.
set eco_func_slack {}
set eco_func_slack_bound ""
if {[info exists ::env(ECO_FUNC_SLACK)] && $::env(ECO_FUNC_SLACK) ne ""} {
  set stream [open $::env(ECO_FUNC_SLACK)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^# bound ([-0-9.]+)$} $line -> eco_func_slack_bound]} {
      continue
    }
    if {[regexp {^(\S+) ([-0-9.]+)$} $line -> name value]} {
      dict set eco_func_slack $name $value
    } elseif {$line ne ""} {
      utl::error FLW 82 "$::env(ECO_FUNC_SLACK): cannot read '$line'"
    }
  }
  close $stream
  if {$eco_func_slack_bound eq ""} {
    utl::error FLW 83 "$::env(ECO_FUNC_SLACK) states no bound"
  }
  puts "eco: functional setup slack of [dict size $eco_func_slack] register inputs under $eco_func_slack_bound ns"
}

# Repair moves and adds cells: their nets lose their wires and are routed
# again, and everything else keeps its routing.
proc eco_route {before} {
  global out filler_cells
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
  detailed_route -output_drc $out/reports/eco_drt_violations.rpt -verbose 1

  # new wires can break antenna rules again, as three did in run f2
  for {set round 0} {$round < 3} {incr round} {
    if {[repair_antenna_margin] == 0} {
      break
    }
    detailed_route -output_drc $out/reports/eco_drt_violations.rpt -verbose 1
  }
  utl::teeStringBegin
  check_antennas -report_file $out/reports/antenna_eco.rpt
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    utl::error FLW 71 "check_antennas printed no count"
  }
  puts "eco: $nets antenna violations after repair"
  filler_placement $filler_cells
  connect_supplies
  check_placement -verbose
}

proc eco_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# hold left after routing, repaired on the extracted parasitics
proc eco_repair_hold {margin} {
  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  eco_route $before
}

# Capacitance on the extracted wires
# repair_design here sees no wire parasitics (EST-0027: it falls back to
# wire-load models), so a net that the extraction reads over its driver's
# limit less the margin is split by a buffer halfway between its driver and
# its loads, which takes over every load (run f6: _13581_/Y drove 1.1 mm
# and read 301.5 fF at sign-off against 300 fF). The limits are the slow
# Liberty's max_capacitance of each output pin, or its default.
proc liberty_cap_limits {file} {
  set stream [open $file]
  set default ""
  set limits {}
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $stream
  if {$default eq ""} {
    utl::error FLW 73 "$file gives no default_max_capacitance"
  }
  return [list $default $limits]
}

proc eco_split_loaded_nets {margin} {
  global eco_split_buffer
  lassign [liberty_cap_limits [cell_lib slow]] default limits
  set block [ord::get_db_block]
  set splits {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![$master isCore]} {
      continue
    }
    set key [$master getName]/[[$driver getMTerm] getName]
    set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : $default}]
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set cap 0.0
    foreach scene [sta::scenes] {
      set cap [expr {max($cap, [$sta_net capacitance $scene max] * 1e12)}]
    }
    if {$cap > (1.0 - $margin) * $limit} {
      lappend splits [list $net $driver $cap $limit]
    }
  }
  eco_split_nets $splits
  puts "eco: [llength $splits] nets over [expr {round((1.0 - $margin) * 100)}]% of their driver's capacitance limit"
}

# Each net in splits ({net driver ...}) gets a buffer halfway between its
# driver and its loads, which takes over every load.
proc eco_split_nets {splits} {
  global eco_split_buffer
  set block [ord::get_db_block]
  set serial 0
  foreach split $splits {
    lassign $split net driver cap limit
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($driver_x + $x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $y / [llength $loads]) / 2}]
    while {[$block findInst eco_split_[incr serial]] ne "NULL"} {}
    insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_split_$serial -net_name eco_split_net_$serial
    puts "eco: [$net getName] split by a buffer halfway"
  }
}

# Slew at the SRAMs' inputs on the extracted wires
# The same blindness of repair_design leaves a long net into a macro input
# over the macro's slew limit (run f8: one register, whose data the frame
# macros share, drove frame macro 5's A_DIN[42] over 330 um of wire to
# 0.72 ns at the slow corner, against the SRAM's 0.5952 ns). A net whose slew at an
# SRAM input is within the margin of the smallest max_transition of that
# SRAM's slow Liberty is split as above.
proc liberty_min_transition {file} {
  set stream [open $file]
  set limit ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(default_)?max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> default value]} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $stream
  if {$limit eq ""} {
    utl::error FLW 74 "$file gives no max_transition"
  }
  return $limit
}

proc eco_split_slow_macro_nets {margin} {
  global macro_masters
  set limits {}
  foreach master $macro_masters {
    dict set limits $master [liberty_min_transition [sram_lib $master slow]]
  }
  set splits {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      continue
    }
    set limit [dict get $limits $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] ||
          [dict exists $nets [$net getName]]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        utl::error FLW 75 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > (1.0 - $margin) * $limit} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        dict set nets [$net getName] 1
        lappend splits [list $net $driver]
        puts [format "eco: %s/%s at %.3f ns of slew against %.4f ns" [$inst getName] [[$iterm getMTerm] getName] $slew $limit]
      }
    }
  }
  eco_split_nets $splits
  puts "eco: [llength $splits] nets over [expr {round((1.0 - $margin) * 100)}]% of an SRAM input's slew limit"
}

# Each endpoint short of the margin gets one delay cell at its pin, chosen by
# the shortfall. Repair under incremental global routing reroutes after every
# buffer, which on a large block takes about a minute a buffer.
proc eco_delay_hold {margin} {
  # The endpoints are listed before the first edit, which voids the paths.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [get_property $path slack]
    }
  }
  dict for {name slack} $endpoints {
    if {[string first / $name] >= 0} {
      set setup_of($name) [get_property [get_pins $name] slack_max]
      if {$::eco_func_slack_bound ne ""} {
        set func $::eco_func_slack_bound
        if {[dict exists $::eco_func_slack $name]} {
          set func [dict get $::eco_func_slack $name]
        }
        if {$setup_of($name) eq "" || $func < $setup_of($name)} {
          set setup_of($name) $func
        }
      }
    }
  }

  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental
  set block [ord::get_db_block]

  # A round in another mode than the flow's (ECO_HOLD_ONLY) repairs hold
  # only: the edits below judge clock arrivals, which that mode's clock muxes
  # change (trial t3 in shift mode read the pixel registers' test clock at
  # 4.24 ns and would have delayed 249 branches).
  if {!$::eco_hold_only} {
    # slew and capacitance left by the routed wires, before the delay cells
    if {$::eco_repair_design} {
      repair_design {*}$::eco_repair_design_options
    }
    if {$::eco_cap_margin ne ""} {
      eco_split_loaded_nets $::eco_cap_margin
    }
    if {$::eco_macro_slew_margin ne ""} {
      eco_split_slow_macro_nets $::eco_macro_slew_margin
    }

    # the block's own edits, on the same reroute
    if {[llength [info procs eco_block_edits]]} {
      eco_block_edits
    }
  }

  set inserted 0
  set skipped {}
  dict for {name slack} $endpoints {
    if {[string first / $name] < 0} {
      lappend skipped "$name (port)"
      continue
    }
    set setup $setup_of($name)
    set shortfall [expr {$margin - $slack}]
    if {$shortfall <= 0.08} {
      lassign {sg13g2_dlygate4sd1_1 0.6} cell setup_needed
    } elseif {$shortfall <= 0.13} {
      lassign {sg13g2_dlygate4sd2_1 0.9} cell setup_needed
    } else {
      lassign {sg13g2_dlygate4sd3_1 1.6} cell setup_needed
    }
    if {$setup < $setup_needed} {
      lappend skipped [format "%s (setup slack %.3f ns)" $name $setup]
      continue
    }
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
  puts "eco: $inserted delay cells inserted, [llength $skipped] endpoints left: [lrange $skipped 0 9]"

  # A delay cell's small drain counts as no protection in the kit's antenna
  # deck, so a macro input behind one gets a diode at the pin (run f5: the
  # A_ADDR[6] input of frame macro 3 at a ratio of 216, behind such a cell).
  # The ECO's own delay cells always count; a block can name more drivers in
  # eco_diode_drivers, such as the hold stage's delay cells.
  set diodes 0
  set serial 0
  set diode_master [[ord::get_db] findMaster $::antenna_diode]
  foreach inst [$block getInsts] {
    if {!([string match eco_hold_* [$inst getName]] || [[$inst getMaster] getName] in $::eco_diode_drivers) ||
        [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    # A net that already has a diode keeps it alone, since every round would
    # add one more (trial t4: eight diodes on the 0.8 mm A_BIST_MEN net of
    # frame macros 5 and 6 behind a hold-stage delay cell, whose slew then
    # read 0.678 ns against the pins' 0.595 ns; run f8: the delay cells of
    # the first round had three diodes each after the third).
    set has_diode 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
        set has_diode 1
      }
    }
    if {$has_diode} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        while {[$block findInst eco_diode_[incr serial]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $diode_master eco_diode_$serial]
        incr diodes
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  if {$diodes} {
    connect_supplies
  }
  puts "eco: $diodes diodes at macro inputs behind delay cells"
  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_route $before
}

# A round that starts with hold met by its margin leaves the database as it is.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst hold slack %.3f ns" $hold_slack]
if {$eco_align_test} {
  set plan [eco_align_test_plan]
  if {[llength $plan]} {
    remove_fillers
    set before [eco_snapshot]
    global_route -start_incremental
    eco_align_test_apply $plan
    # only the new buffers move
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    eco_route $before
    set eco_changed 1
  }
} elseif {$eco_hold_margin ne "" && $hold_slack < $eco_hold_margin} {
  set start [clock seconds]
  if {$eco_hold_method eq "delay"} {
    eco_delay_hold $eco_hold_margin
  } else {
    eco_repair_hold $eco_hold_margin
  }
  puts "eco hold repair [expr {[clock seconds] - $start}] s"
  set eco_changed 1
}
report_area $out/reports/eco_area.txt
write_db $out/$::env(ECO_OUT)

# timing after the change, on fresh parasitics
if {$eco_changed} {
  extract_corners $out/$::env(ECO_OUT_SPEF) $corners
  foreach spef_corner $corners {
    read_spef -corner $spef_corner $out/$::env(ECO_OUT_SPEF)_$spef_corner.spef
  }
} else {
  foreach spef_corner $corners {
    file copy -force $out/$::env(ECO_SPEF)_$spef_corner.spef $out/$::env(ECO_OUT_SPEF)_$spef_corner.spef
  }
}
write_slack_summary $out/reports/$::env(ECO_OUT_SPEF)_after.txt
