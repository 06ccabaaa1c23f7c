# slack by capturing clock, worst and total, for the stage summaries
proc write_slack_summary {file} {
  set stream [open $file w]
  foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
      if {![dict exists $worst $group]} {
        dict set worst $group [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        dict set total $group 0.0
      }
    }
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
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
      if {$path eq ""} {
        puts $stream "panel $label slack: no timed path in this mode"
        continue
      }
      puts $stream [format "panel %s slack %7.3f ns at %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $stream
}

# repair on global-route parasitics, then reroute what moved
proc global_route_repair {} {
  global_route -start_incremental
  repair_design {*}$::grt_repair_design_options
  repair_timing -setup -skip_pin_swap
  # A block may repair hold on placement parasitics, because each hold buffer
  # otherwise reroutes its nets globally one at a time.
  if {[info exists ::grt_hold_on_placement] && $::grt_hold_on_placement} {
    estimate_parasitics -placement
  }
  repair_timing -hold -hold_margin $::route_hold_margin
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  connect_supplies
  global_route -end_incremental -congestion_report_file $::out/reports/grt_incremental_congestion.rpt
}
