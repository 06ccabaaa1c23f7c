source flow/scripts/load.tcl
read_db $out/4_pdn.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

# constraints, with the plan's derates and setup uncertainty
read_constraints [constraints_file]
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
set_clock_uncertainty -setup $setup_uncertainty_ns [all_clocks]

# every endpoint has a constraint; the scan pins stay open until stitching,
# and forwarded clocks and analog ports carry no data
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set log [utl::teeStringEnd]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set scan_pins 0
foreach line [split $log \n] {
  if {[regexp {^  (\S+)$} $line -> pin]} {
    if {[regexp {/SC[DE]$} $pin] || [string match $scan_out_ports $pin]} {
      incr scan_pins
    } elseif {$pin in $clock_ports || $pin in $analog_ports} {
      continue
    } else {
      lappend unconstrained $pin
    }
  } elseif {[regexp {^Warning: .*(clock|loop)} $line]} {
    lappend unconstrained $line
  }
}
puts "unconstrained scan pins before stitching: $scan_pins"
if {[llength $unconstrained]} {
  puts [join [lrange $unconstrained 0 19] \n]
  utl::error FLW 40 "[llength $unconstrained] unconstrained endpoints or clock faults"
}

# macros and partitions are fixed inside the core and apart from each other
set core [[ord::get_db_block] getCoreArea]
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set illegal 0
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro [$inst getName] is [$inst getPlacementStatus]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr illegal
  }
  foreach other $blocks {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros [$inst getName] and [$other getName] overlap"
        incr illegal
      }
    }
  }
}
if {$illegal} {
  utl::error FLW 41 "$illegal illegal macro placements"
}

# one tie cell for each load, beside it; synthesis leaves one tie cell for
# the whole block, which drives every macro mask pin
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]

# Output registers named in the setup stand beside their pads, held there
# through global placement and legalized with the rest after it.
proc pin_beside_pads {ports} {
  set block_db [ord::get_db_block]
  set core [$block_db getCoreArea]
  set site [[lindex [$block_db getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set inset [ord::microns_to_dbu 6]
  set pinned {}
  foreach port [get_ports -quiet $ports] {
    set pad [get_cells -quiet -of_objects [get_pins -of_objects [get_nets [get_name $port]]] -filter "ref_name =~ sg13g2_IOPad*"]
    if {[llength $pad] != 1} {
      utl::error FLW 43 "[get_name $port] reaches no single pad"
    }
    set iterm [[$block_db findInst [get_full_name $pad]] findITerm c2p]
    set box [$iterm getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![[$inst getMaster] isCore]} {
        break
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend pinned $inst
      if {[$inst findITerm CLK] ne "NULL"} {
        break
      }
      set input [$inst findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  puts "[llength $pinned] cells beside their pads"
  return $pinned
}
set pinned_cells {}
if {[llength $registers_beside_pads]} {
  set pinned_cells [pin_beside_pads $registers_beside_pads]
}

# global placement
set start [clock seconds]
set place_options {}
if {$place_routability_driven} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $place_density \
  -pad_left 1 -pad_right 1
puts "global placement [expr {[clock seconds] - $start}] s"
foreach inst $pinned_cells {
  $inst setPlacementStatus PLACED
}

# scan chains, stitched by location
source flow/scripts/scan_stitch.tcl
write_db $out/5_1_global_place.odb
if {[info exists ::env(STOP_AFTER_GLOBAL_PLACE)]} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_tns -digits 3
  exit
}

# electrical repair and legalization
# The test enables are constant in every mode, so the timer would leave their
# nets, which reach every scan flop and clock mux, unbuffered.
foreach port {test_mode scan_en} {
  unset_case_analysis [get_ports $port]
  set pads [get_cells -quiet -of_objects [get_pins -of_objects [get_nets $port]] -filter "ref_name =~ sg13g2_IOPad*"]
  if {[llength $pads]} {
    unset_case_analysis [get_pins [get_full_name $pads]/p2c]
  }
}
# a block without pads gets a buffer at each port, so that its views see one
# driver and one load there
if {!$pad_ring} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
}
estimate_parasitics -placement
set start [clock seconds]
repair_design {*}$repair_design_options
read_constraints [constraints_file]
connect_supplies

# chain end gates on a branch of their own
# In capture scan_en runs from its pad through each chain's end gate to
# scan_out, with the tester's 16 ns at both pads, and repair left the end
# gates at the leaves of the scan_en tree, ten buffers deep (run f18: -1.931
# ns at the slow corner). So they take scan_en from one buffer among them, on
# the net that the pad or the port's own buffer drives.
proc scan_end_branch {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match scan_chain*_end [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    return
  }
  set roots {}
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set output [[$iterm getInst] getFirstOutput]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend roots [$output getNet]
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 90 "scan_en: [llength $roots] cells at the port, one expected"
  }
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_end_buffer]
  $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $roots 0]
  set net [odb::dbNet_create $block scan_en_end]
  [$buffer findITerm X] connect $net
  foreach gate $gates {
    set pin [$gate findITerm B]
    $pin disconnect
    $pin connect $net
  }
  puts "scan_en: [llength $gates] chain end gates on scan_en_end_buffer, from [[lindex $roots 0] getName]"
}
scan_end_branch
connect_supplies
puts "repair_design [expr {[clock seconds] - $start}] s"
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
if {[count_open_supply_pins]} {
  utl::error FLW 42 "cells added in placement have open supply pins"
}

# timing at the slow corner
estimate_parasitics -placement
set report $out/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $out/reports/place_summary.txt w]
puts $summary [format "wns %.3f ns" [expr {min(0.0, $worst)}]]
puts $summary [format "tns %.3f ns" $total]
# worst slack by capturing clock; with ideal clocks the forwarded panel
# clock lacks its pad delay, so its figure only means something after the tree
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  puts $summary [format "worst %s %.3f ns at %s" [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_area $out/reports/place_area.txt
report_design_area

write_db $out/5_place.odb
write_def $out/5_place.def
write_verilog $out/5_place.v
