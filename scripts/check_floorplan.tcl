# Holds a placed database and the flow's settings to the plan's floorplan and
# scan targets. Prints PASS or FAIL for each and exits 1 on any failure.
set block_name $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/scripts/kit.tcl
source flow/$block_name/setup.tcl
set database $out/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set_thread_count $::env(THREADS)
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# keep-out at the core's north-east corner
set keepout_area 0.0
if {[info exists keepout_size]} {
  set size [ord::microns_to_dbu $keepout_size]
  set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
  set keepout_area [expr {$keepout_size * $keepout_size}]
}

# utilization: standard cells and macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
result [expr {$utilization <= $utilization_ceiling}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, free core %.0f um2), target %.0f%%, ceiling %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_area - $keepout_area}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_ceiling}]]

if {[info exists keepout]} {
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {![llength $inside]}] keepout_cells "[llength $inside] instances inside [lmap v $keepout {um $v}] [lrange $inside 0 4]"

  set shapes 0
  set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $keepout]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [lmap layer [$via getBoxes] {[$layer getTechLayer] getName}]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        foreach layer $layers {
          if {$layer in $low_layers || $layer eq "TopVia1"} {
            incr shapes
            break
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      foreach box [$wire getShapes] {
        if {[overlaps $box $keepout]} {
          incr shapes
        }
      }
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      incr shapes
    }
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer $low_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
  result [expr {$shapes == 0 && ![llength $missing]}] keepout_metal \
    "$shapes Metal1 to Metal5 shapes, vias below TopMetal1 or rows inside; routing blockage missing on {$missing}"
}

# pads on their sides (chip) or pins on the partition's edges
proc side_of {box} {
  global block
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

proc pad_of_port {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    return NULL
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

if {$pad_ring} {
  set expected [dict create]
  foreach token $video_pads {
    dict set expected $token west
  }
  foreach token [lrange $panel_pads 0 [expr {$north_panel_pads - 1}]] {
    dict set expected $token north
  }
  foreach token [lrange $panel_pads $north_panel_pads end] {
    dict set expected $token east
  }
  foreach token $monitor_pads {
    dict set expected $token north
  }
  foreach token $south_pads {
    dict set expected $token south
  }
  set wrong {}
  set signal_pads 0
  dict for {token side} $expected {
    if {$token in {VDD VSS IOVDD IOVSS}} {
      continue
    }
    incr signal_pads
    set pad [pad_of_port $token]
    if {$pad == "NULL"} {
      lappend wrong "$token:none"
    } elseif {[side_of [$pad getBBox]] ne $side} {
      lappend wrong "$token:[side_of [$pad getBBox]]"
    }
  }
  result [expr {![llength $wrong]}] pad_sides "$signal_pads signal pads checked, wrong side: $wrong"

  # supplies: core pads on the west and south only, I/O pads with the panel group
  array set supply_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
  set counts [dict create]
  foreach inst [$block getInsts] {
    foreach token [array names supply_master] {
      if {[[$inst getMaster] getName] eq $supply_master($token)} {
        dict incr counts "$token [side_of [$inst getBBox]]"
      }
    }
  }
  set wanted [dict create]
  foreach token [concat $west_supply_pads $west_supply_pads] {
    dict incr wanted "$token west"
  }
  foreach token $panel_pads index [lsearch -all $panel_pads *] {
    if {$token in {IOVDD IOVSS}} {
      dict incr wanted "$token [expr {$index < $north_panel_pads ? "north" : "east"}]"
    }
  }
  foreach token $south_pads {
    if {$token in {VDD VSS}} {
      dict incr wanted "$token south"
    }
  }
  set supply_ok [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $wanted]}]
  result $supply_ok supply_pads "found {[lsort -stride 2 $counts]}, planned {[lsort -stride 2 $wanted]}"

  # monitor pads above the keep-out
  set misplaced {}
  foreach token $monitor_pads {
    set pad [pad_of_port $token]
    if {$pad == "NULL" || [[$pad getBBox] xMin] < [lindex $keepout 0] || [[$pad getBBox] xMax] > [lindex $keepout 2]} {
      lappend misplaced $token
    }
  }
  result [expr {![llength $misplaced]}] monitor_pads "outside the keep-out's span: $misplaced"
} else {
  set wrong {}
  set pins 0
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set side [side_of [$port getBBox]]
    if {$side ni $pin_sides} {
      lappend wrong "[$port getName]:$side"
    }
  }
  result [expr {![llength $wrong]}] pin_sides "$pins signal pins on {$pin_sides}, elsewhere: [lrange $wrong 0 9]"
}

# macro orientation: pins toward their channel or logic
set wrong {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} {
    continue
  }
  incr macros
  if {[info exists frame_macro_pattern]} {
    regexp $frame_macro_pattern [$inst getName] -> index
    set bank [expr {$index % 4}]
    set want [expr {$bank in {0 1} ? "R0" : "MX"}]
  } else {
    set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set want [expr {$centre < ([$core yMin] + [$core yMax]) / 2 ? "MX" : "R0"}]
  }
  if {[$inst getOrient] ne $want} {
    lappend wrong "[$inst getName]:[$inst getOrient]"
  }
}
result [expr {![llength $wrong]}] macro_orientation "$macros macros, R0 above and MX below each channel, wrong: $wrong"

if {[info exists frame_macro_pattern]} {
  # each band's channel lies between its R0 pair above and its MX pair below
  set wrong {}
  foreach band {0 1} {
    set above {}
    set below {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $macro_masters &&
          [regexp $frame_macro_pattern [$inst getName] -> index] && $index / 4 == $band} {
        if {[$inst getOrient] eq "R0"} {
          lappend above [[$inst getBBox] yMin]
        } else {
          lappend below [[$inst getBBox] yMax]
        }
      }
    }
    if {[llength $above] != 2 || [llength $below] != 2} {
      lappend wrong "band $band: [llength $above] above, [llength $below] below"
      continue
    }
    set channel [um [expr {[tcl::mathfunc::min {*}$above] - [tcl::mathfunc::max {*}$below]}]]
    set channel_bottom($band) [tcl::mathfunc::max {*}$below]
    if {$channel <= 0} {
      lappend wrong "band $band: no channel"
    }
    puts [format "NOTE band %d channel %.1f um" $band $channel]
  }
  if {[info exists channel_bottom(0)] && [info exists channel_bottom(1)] && $channel_bottom(0) < $channel_bottom(1)} {
    lappend wrong "band 0 is south of band 1"
  }
  result [expr {![llength $wrong]}] frame_channels "band 0 north, band 1 south; faults: $wrong"
}

# scan: every flop is a scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain] && $scan > 0}] scan_flops "$scan scan flops, [llength $plain] others [lrange $plain 0 4]"

# scan chains: traced back from each scan_out through the scan inputs, with
# the partition's segments counted from its own chain list
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_core_net {port pin} {
  foreach iterm [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return [$port getNet]
}

set partition_lengths {}
foreach partition $partitions {
  set list build/$partition/reports/scan_chains.tsv
  if {[info exists ::env(PARTITION_CHAINS)]} {
    set list $::env(PARTITION_CHAINS)
  }
  if {![file exists $list]} {
    lappend partition_lengths missing
    continue
  }
  set stream [open $list]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\d+)\t\d+\t(\S+)\t\S+\t\S+\t(\d+)\t(\d+)$} $line -> chain kind name clock flops shift]} {
      if {$kind eq "flop"} {
        dict incr partition_lengths $chain
      }
    }
  }
  close $stream
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 4} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$out_port eq "NULL" || $in_port eq "NULL"} {
    lappend chain_faults "chain $chain: no scan ports"
    continue
  }
  set start [pad_core_net $in_port p2c]
  set net [pad_core_net $out_port c2p]
  set count 0
  set steps 0
  while {$net ne $start && $net ne "NULL" && $steps < 100000} {
    incr steps
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend chain_faults "chain $chain: [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr count
      set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      if {![dict exists $partition_lengths $chain]} {
        lappend chain_faults "chain $chain: no chain list for [$inst getName]"
        break
      }
      incr count [dict get $partition_lengths $chain]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_and2* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend chain_faults "chain $chain: driven by $master [$inst getName]"
      break
    }
  }
  if {$net ne $start} {
    lappend chain_faults "chain $chain: does not reach scan_in"
  }
  lappend lengths $count
}
set balanced 0
if {[llength $lengths] == 4 && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
  set balanced [expr {$spread <= 0.10}]
}
result [expr {![llength $chain_faults] && $balanced}] scan_chains "flops per chain $lengths, within 10%; faults: $chain_faults"

# routing layers: signals on Metal1 to Metal5; a chip's ports are its bond pads
set limit_layer Metal5
set high {}
foreach port [$block getBTerms] {
  if {$pad_ring || [[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]} {
        lappend high [$port getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach box [$wire getShapes] {
    if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {$max_signal_layer eq $limit_layer && ![llength $high]}] routing_layers \
  "flow max signal layer $max_signal_layer (limit $limit_layer), signal pins or wires above it: [lrange $high 0 4]"

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
