source flow/scripts/load.tcl
read_db $out/5_place.odb
source $platform/setRC.tcl
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# constraints with ideal clocks
read_constraints [constraints_file]
set_clock_uncertainty -setup $setup_uncertainty_ns [all_clocks]
estimate_parasitics -placement

# clock tree
# The kit's fanout limit of 8 holds on clock nets, so leaves are clustered by 8
# and long trunks are buffered. Non-default rules are left off because
# repair_timing then stops with ODB-0445.
set start [clock seconds]
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -apply_ndr none -repair_clock_nets]
if {[llength $cts_clock_nets]} {
  lappend tree_options -clk_nets $cts_clock_nets
}
if {[llength $cts_skip_nets]} {
  set_cts_config -skip_nets $cts_skip_nets
}

# The tree builder rewires the inputs of the clock wrappers' kit cells, so
# they are released for it (ODB-0370) and held again afterwards.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isCore]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
clock_tree_synthesis {*}$tree_options
foreach inst $held {
  $inst setDoNotTouch 1
}
connect_supplies
set_placement_padding -global -left 1 -right 1
detailed_placement
puts "clock_tree_synthesis [expr {[clock seconds] - $start}] s"

# block-specific branch work, with the tree in place
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}

# constraints again, now against the built tree
# Port delays take a reference pin at the mean clock arrival only once
# ::clock_tree_built is set, and set_load needs fresh parasitics after it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [constraints_file]
set_clock_uncertainty -setup $setup_uncertainty_ns [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/reports/cts_tree.rpt

proc write_slack_summary {file} {
  set stream [open $file w]
  foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
      if {![dict exists $worst $group]} {
        dict set worst $group [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        dict set total $group 0.0
      }
    }
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
      dict set total $group [expr {[dict get $total $group] + [get_property $path slack]}]
    }
    dict for {group entry} $worst {
      lassign $entry slack endpoint
      puts $stream [format "%s %-16s wns %7.3f ns tns %9.3f ns worst at %s" $label $group \
        [expr {min(0.0, $slack)}] [dict get $total $group] $endpoint]
      puts $stream [format "%s %-16s worst slack %7.3f ns" $label $group $slack]
    }
  }
  if {[llength $::panel_ports]} {
    foreach side {max min} {
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      set path [lindex [find_timing_paths -path_delay $side -to [get_ports $::panel_ports] -sort_by_slack] 0]
      puts $stream [format "panel %s slack %7.3f ns at %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $stream
}

# timing after the tree, before repair
write_slack_summary $out/reports/cts_before_repair.txt
report_clock_skew -setup -digits 3 > $out/reports/cts_skew_before_repair.rpt

# setup, then hold, at the slow corner as loaded
set start [clock seconds]
repair_timing -setup
connect_supplies
puts "repair_timing -setup [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin
connect_supplies
puts "repair_timing -hold [expr {[clock seconds] - $start}] s"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
if {[count_open_supply_pins]} {
  utl::error FLW 50 "cells added by the clock stage have open supply pins"
}

# reports
estimate_parasitics -placement
write_slack_summary $out/reports/cts_summary.txt
report_clock_skew -setup -digits 3 > $out/reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $out/reports/cts_skew.rpt
report_clock_latency -digits 3 > $out/reports/cts_latency.rpt
set report $out/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {[llength $panel_ports]} {
  report_checks -path_delay min_max -to [get_ports $panel_ports] -format full_clock_expanded -digits 3 \
    > $out/reports/cts_panel.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_area $out/reports/cts_area.txt
set stream [open $out/reports/cts_summary.txt]
puts [read $stream]
close $stream

write_db $out/6_cts.odb
