# Clock tree stages of one clock: each buffer's delay from its input to its
# output arrival, its cell, fanout and the span of its loads, and the path
# to the latest register. Diagnostic only; it judges nothing.
# usage: BLOCK=.. BUILD_DIR=.. DB=.. [SPEF=..] CORNER=slow openroad -no_init -exit scripts/clock_stages.tcl
foreach {name value} {BLOCK joplin_fsc THREADS 4 CORNER slow CLOCK clk} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/scripts/load.tcl
read_db $::env(DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints [constraints_file]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block_db [ord::get_db_block]
set stages {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|slgcp|lgcp|mux2)} $master]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set in_arrival ""
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      set in_arrival [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
    }
  }
  set out_arrival [get_property $out_pin arrival_max_rise]
  if {$in_arrival eq "" || $out_arrival eq "" || abs($out_arrival) > 1e6 || abs($in_arrival) > 1e6} {
    continue
  }
  set net [$output getNet]
  set box [$net getTermBBox]
  set loads [expr {[llength [$net getITerms]] - 1}]
  lappend stages [list [expr {$out_arrival - $in_arrival}] [$inst getName] $master $loads \
    [expr {([$box dx] + [$box dy]) / 1000.0}] $in_arrival]
}
set stages [lsort -real -decreasing -index 0 $stages]
puts "clock stages: [llength $stages]"
set bins {0.1 0 0.2 0 0.3 0 0.4 0 0.5 0 1e9 0}
foreach stage $stages {
  foreach {edge count} $bins {
    if {[lindex $stage 0] <= $edge} {
      dict incr bins $edge
      break
    }
  }
}
puts "stage delay histogram (upper edge ns: count): $bins"
puts "slowest stages: delay ns, instance, cell, loads, span um, input arrival ns"
foreach stage [lrange $stages 0 29] {
  puts [format "  %6.3f %-48s %-22s %3d %7.1f %6.3f" {*}$stage]
}

# register arrivals and the path to the latest
set arrivals {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK)] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e6} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
puts [format "registers %d, earliest %.3f at %s, latest %.3f at %s" [llength $arrivals] \
  {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
set histogram {}
foreach entry $arrivals {
  dict incr histogram [format "%.1f" [expr {floor([lindex $entry 0] * 5) / 5.0}]]
}
puts "register arrival histogram (0.2 ns bins): $histogram"
foreach entry [lrange $arrivals end-9 end] {
  puts [format "  late %.3f %s" {*}$entry]
}
foreach entry [lrange $arrivals 0 9] {
  puts [format "  early %.3f %s" {*}$entry]
}
# walk back from the latest register to the root
proc walk_back {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "    from port on [$net getName]"
      break
    }
    set inst [$driver getInst]
    set box [$net getTermBBox]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    puts [format "    %-48s %-22s out %6.3f ns, net span %7.1f um, loads %d" [$inst getName] \
      [[$inst getMaster] getName] [get_property $pin arrival_max_rise] \
      [expr {([$box dx] + [$box dy]) / 1000.0}] [expr {[llength [$net getITerms]] - 1}]]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set iterm $next
  }
}
foreach entry [list [lindex $arrivals end] [lindex $arrivals 0]] {
  puts [format "path to %s (%.3f ns):" [lindex $entry 1] [lindex $entry 0]]
  walk_back [lindex $entry 1]
}
