if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  puts "PANEL FAIL: set CORNER to slow or fast"
  exit 1
}
foreach {name value} {BLOCK joplin_fsc BUILD_DIR build/joplin_fsc THREADS 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/scripts/load.tcl
# another database, and a file sourced after the constraints, for the self-test
set database $out/6_cts.odb
if {[info exists ::env(PANEL_DB)]} {
  set database $::env(PANEL_DB)
}
if {![file exists $database]} {
  puts "PANEL FAIL: $database is missing"
  exit 1
}
read_db $database
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints [constraints_file]
# extracted parasitics once routed
if {[info exists ::env(PANEL_SPEF)]} {
  if {![file exists $::env(PANEL_SPEF)]} {
    puts "PANEL FAIL: $::env(PANEL_SPEF) is missing"
    exit 1
  }
  read_spef $::env(PANEL_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(PANEL_EXTRA)]} {
  source $::env(PANEL_EXTRA)
}

set limit_ns 0.8
# design targets of the specification, section "Panel clock": latest skew and
# spread of all skews at the corner
array set target_late {slow 0.00 fast 0.35}
array set target_spread {slow 0.54 fast 0.78}
set data_ports {pnl_data* pnl_valid pnl_row pnl_plane pnl_show}
set clock_port pnl_clk
set launch_clock clk
set panel_clock pnl_clk_divided

proc pad_pin {port} {
  set pads [get_cells -of_objects [get_pins -of_objects [get_nets $port]] -filter "ref_name =~ sg13g2_IOPad*"]
  if {[llength $pads] != 1} {
    return ""
  }
  return [get_pins [get_full_name $pads]/pad]
}

# latency of each transition at the pin from one clock, as {transition side} -> ns
# The edge's own time is taken off, so a latency counts from the clock's ideal edge.
proc pin_latencies {pin clock_name} {
  set clock [sta::find_clock $clock_name]
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> name mark]} {
          continue
        }
        if {$name ne $clock_name || [string match "*(genclk)*" $tag]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
        set key [list $transition $side]
        if {![dict exists $found $key]} {
          dict set found $key $latency
        } elseif {$side eq "max"} {
          dict set found $key [expr {max([dict get $found $key], $latency)}]
        } else {
          dict set found $key [expr {min([dict get $found $key], $latency)}]
        }
      }
      $paths finish
    }
  }
  return $found
}

sta::worst_slack_cmd max
set missing {}
set clock_pin [pad_pin $clock_port]
if {$clock_pin eq ""} {
  lappend missing "$clock_port has no pad"
  set clock_latency {}
} else {
  set clock_latency [pin_latencies $clock_pin $panel_clock]
  if {[dict size $clock_latency] != 4} {
    lappend missing "$clock_port pad pin has no arrival from $panel_clock"
  }
}

# each data pad against each clock edge, late against late and early against early
# OCV between the two pad paths is budgeted apart, so it is kept out of the skew.
file mkdir $out/reports
set stream [open $out/reports/panel_skew_$corner.rpt w]
puts $stream "corner $corner, $panel_clock at [get_full_name $clock_pin]"
dict for {key value} $clock_latency {
  puts $stream [format "clock %-4s %s %7.3f ns" {*}$key $value]
}
set worst 0.0
set worst_at ""
set latest -1e9
set earliest 1e9
set ports [get_ports $data_ports]
if {[llength $ports] == 0} {
  lappend missing "no panel data ports"
}
foreach port $ports {
  set name [get_name $port]
  set pin [pad_pin $name]
  if {$pin eq ""} {
    lappend missing "$name has no pad"
    continue
  }
  set data_latency [pin_latencies $pin $launch_clock]
  if {[dict size $data_latency] != 4} {
    lappend missing "$name pad pin has no arrival from $launch_clock"
    continue
  }
  dict for {key data} $data_latency {
    set side [lindex $key 1]
    foreach edge {rise fall} {
      if {![dict exists $clock_latency [list $edge $side]]} {
        continue
      }
      set skew [expr {$data - [dict get $clock_latency [list $edge $side]]}]
      puts $stream [format "%-14s data %-4s %s %7.3f ns, clock %-4s skew %7.3f ns" $name {*}$key $data $edge $skew]
      set latest [expr {max($latest, $skew)}]
      set earliest [expr {min($earliest, $skew)}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_at "$name [lindex $key 0] against pnl_clk $edge ($side)"
      }
    }
  }
}
close $stream

if {[llength $missing]} {
  puts "PANEL FAIL: [join [lrange $missing 0 9] {; }]"
  exit 1
}

# panel output slack at this corner, which a session with both corners
# cannot judge
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -to [get_ports $data_ports] -sort_by_slack] 0]
  puts [format "panel %s slack at %s: %.3f ns at %s" $label $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min_max -to [get_ports $data_ports] -format full_clock_expanded -digits 3 \
  > $out/reports/panel_timing_$corner.rpt
puts [format "panel data-to-clock skew at %s: worst %.3f ns, %s" $corner $worst $worst_at]
if {abs($worst) > $limit_ns} {
  puts [format "PANEL FAIL: %.3f ns exceeds %.1f ns" $worst $limit_ns]
  exit 1
}
puts [format "panel skew at %s: latest %+.3f ns (design target %+.2f), earliest %+.3f ns, spread %.3f ns (design target %.2f)" \
  $corner $latest $target_late($corner) $earliest [expr {$latest - $earliest}] $target_spread($corner)]
if {$latest > $target_late($corner)} {
  puts [format "note: the latest skew %+.3f ns is above its design target of %+.2f ns" $latest $target_late($corner)]
}
if {$latest - $earliest > $target_spread($corner)} {
  puts [format "note: the spread %.3f ns is above its design target of %.2f ns" [expr {$latest - $earliest}] $target_spread($corner)]
}
puts "PANEL PASS at $corner"
