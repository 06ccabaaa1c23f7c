source flow/scripts/load.tcl
read_db $out/6_2_hold.odb
source $platform/setRC.tcl
source flow/scripts/reports.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Metal2 carries the cells' pin access, so it keeps most of its tracks free
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

# constraints against the built tree
read_constraints [constraints_file]
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [constraints_file]
set_clock_uncertainty -setup $setup_uncertainty_ns [all_clocks]

# The kit's SRAM LEFs give each input's gate area, but the router's antenna
# check leaves out the macro's own wire between the pin and that gate, which
# the process-order deck counts (up to a ratio of 70 against the limit of
# 200). Each input's gate area is reduced by the macro's own ratio, so that
# the router's limit holds for the macro's wire and the top's together.
proc shrink_macro_gate_areas {} {
  global macro_masters
  set tech [[ord::get_db] getTech]
  set limit [[[$tech findLayer Metal2] getDefaultAntennaRule] getCAR]
  set shrunk 0
  foreach name $macro_masters {
    set master [[ord::get_db] findMaster $name]
    set stream [open [sram_lef $name]]
    set pin ""
    foreach line [split [read $stream] "\n"] {
      set line [string trim $line]
      if {[regexp {^PIN (\S+)} $line -> pin]} {
        set gate 0.0
        set own 0.0
        set layer ""
      } elseif {[regexp {^ANTENNAGATEAREA ([0-9.]+) LAYER (\S+)} $line -> area layer]} {
        set gate [expr {max($gate, $area)}]
      } elseif {[regexp {^ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
        set own [expr {max($own, $ratio)}]
      } elseif {$pin ne "" && $line eq "END $pin"} {
        set mterm [$master findMTerm $pin]
        if {$gate > 0 && $mterm ne "NULL" && [$mterm getIoType] eq "INPUT"} {
          set model [$mterm createDefaultAntennaModel]
          $model addGateAreaEntry [expr {$gate * (1.0 - $own / $limit)}] [$tech findLayer $layer]
          incr shrunk
        }
        set pin ""
      }
    }
    close $stream
  }
  return $shrunk
}
puts "macro inputs with their own wire in the gate area: [shrink_macro_gate_areas]"

# A partition's abstract has no antenna values, so the router cannot see the
# gates behind its inputs, nor its drivers, which a net reaches only at the
# pin layer. Each partition input and each cell input that a partition drives
# gets a diode.
proc partition_edge_diodes {} {
  global partitions antenna_diode
  set block_db [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set placed 0
  set seen [dict create]
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set guarded {}
      if {[$iterm getIoType] eq "INPUT"} {
        lappend guarded $iterm
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] getType] eq "CORE"} {
            lappend guarded $load
          }
        }
      }
      foreach pin $guarded {
        set key "[$net getName] [[$pin getInst] getName]"
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        set box [$pin getBBox]
        set diode [odb::dbInst_create $block_db $master partition_diode_[incr placed]]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  return $placed
}
# Nets into the frame SRAMs can pass the router's antenna check and fail the
# kit's deck taken in process order, where the driver joins the pin only
# through a higher metal (three nets at ratios 201 to 210 in run f3, none of
# them repaired at a 30% margin). Each macro input whose net spans more than
# the set length gets a diode beside the pin.
proc macro_input_diodes {length} {
  global macro_masters antenna_diode
  set block_db [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set limit [ord::microns_to_dbu $length]
  set placed 0
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] <= $limit} {
        continue
      }
      set pin [$iterm getBBox]
      set diode [odb::dbInst_create $block_db $master macro_diode_[incr placed]]
      $diode setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  return $placed
}
set edge_diodes 0
if {$macro_diode_length > 0} {
  puts "macro input diodes: [macro_input_diodes $macro_diode_length]"
  set edge_diodes 1
}
if {[llength $partitions]} {
  puts "partition edge diodes: [partition_edge_diodes]"
  set edge_diodes 1
}
if {$edge_diodes} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  connect_supplies
}

# global route
set start [clock seconds]
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/reports/grt_congestion.rpt
puts "global_route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
write_slack_summary $out/reports/grt_before_repair.txt
check_antennas -report_file $out/reports/antenna_grt.rpt

# repair on global-route parasitics
set start [clock seconds]
global_route_repair
puts "repair at global route [expr {[clock seconds] - $start}] s"

# antennas, by diodes beside the gates
set start [clock seconds]
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
connect_supplies
puts "repair_antennas [expr {[clock seconds] - $start}] s"

# electrical repair with the diodes as loads, then antennas on the new wires
# The test enables are constant in every mode, so repair would otherwise
# leave the scan chains' end gates, which drive the scan_out pads, alone.
if {$repair_after_antennas} {
  set start [clock seconds]
  foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
    set pads [get_cells -quiet -of_objects [get_pins -of_objects [get_nets $port]] -filter "ref_name =~ sg13g2_IOPad*"]
    if {[llength $pads]} {
      unset_case_analysis [get_pins [get_full_name $pads]/p2c]
    }
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design {*}$grt_repair_design_options
  read_constraints [constraints_file]
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  connect_supplies
  global_route -end_incremental -congestion_report_file $out/reports/grt_antenna_congestion.rpt
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  connect_supplies
  puts "repair after antennas [expr {[clock seconds] - $start}] s"
}
check_placement -verbose
if {[count_open_supply_pins]} {
  utl::error FLW 60 "cells added at global route have open supply pins"
}

estimate_parasitics -global_routing
write_slack_summary $out/reports/grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/reports/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/reports/grt_timing.rpt
report_area $out/reports/grt_area.txt
set stream [open $out/reports/grt_summary.txt]
puts [read $stream]
close $stream

write_db $out/7_grt.odb
write_guides $out/7_grt.guide
