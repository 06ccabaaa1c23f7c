set scan_start [clock milliseconds]
set scan_block [ord::get_db_block]
set chain_count 4
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# core-side net of a port, through its pad where there is one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      foreach pin {p2c c2p} {
        set core [$inst findITerm $pin]
        if {$core ne "NULL"} {
          return [list $net $core [inst_center $inst]]
        }
      }
    }
  }
  set box [$bterm getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $net "" $center]
}

# The trace counts inversions back to a port or pad, so that the divider
# register behind the clock inverter is known to shift on the falling edge.
# Clock muxes are followed on A1, the input that test_mode selects.
proc clock_edge {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* { break }
      sg13g2_inv_* { incr inversions; set pin A }
      sg13g2_mux2_* { set pin A1 }
      sg13g2_*lgcp_* { set pin CLK }
      default { set pin A }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  return [expr {$inversions % 2 ? "fall" : "rise"}]
}

# scan flops by clock net
set flops {}
foreach inst [$scan_block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set clock_nets {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 22 "scan flop [$flop getName] has no clock"
  }
  set clock_of($flop) [$net getName]
  if {![info exists edge_of([$net getName])]} {
    set edge_of([$net getName]) [clock_edge $net]
    lappend clock_nets [$net getName]
  }
}

# synchronizer stages
# Each stage but the last feeds only the next stage's D, and stays right
# ahead of it in the chain, because the crossing check accepts no other load
# on a first stage.
array unset follower
array unset followed
foreach flop $flops {
  if {![string match {*stage\\\[*} [$flop getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists clock_of($next)] && $clock_of($next) eq $clock_of($flop)} {
    set follower($flop) $next
    set followed($next) 1
  }
}

# units that stay together: a synchronizer's stages, or a single flop
set units {}
foreach flop $flops {
  if {[info exists followed($flop)]} {
    continue
  }
  set members [list $flop]
  while {[info exists follower([lindex $members end])]} {
    lappend members $follower([lindex $members end])
  }
  lappend units $members
  set unit_clock($members) $clock_of($flop)
  set unit_place($members) [inst_center $flop]
}

# partition segments
set partition_inst ""
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    if {$partition_inst ne ""} {
      utl::error FLW 23 "chains pass through one partition instance, found [$partition_inst getName] and [$inst getName]"
    }
    set partition_inst $inst
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set partition_flops($chain) 0
  set partition_shift($chain) 0
}
if {$partition_inst ne ""} {
  set partition [[$partition_inst getMaster] getName]
  set chain_file build/$partition/reports/scan_chains.tsv
  if {[info exists ::env(PARTITION_CHAINS)]} {
    set chain_file $::env(PARTITION_CHAINS)
  }
  if {![file exists $chain_file]} {
    utl::error FLW 24 "$chain_file not found; the partition is stitched first"
  }
  set stream [open $chain_file]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 7 && [string is integer -strict [lindex $fields 0]]} {
      lassign $fields chain position kind name clock flop_count shift_count
      incr partition_flops($chain) $flop_count
      incr partition_shift($chain) $shift_count
    }
  }
  close $stream
  puts "partition chains from $chain_file:\
    [join [lmap chain [lsort -integer [array names partition_flops]] {set partition_flops($chain)}] { }] flops"
}

# flops for each chain, so that whole chains match
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total $partition_flops($chain)
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set target($chain) [expr {max(0, $share - $partition_flops($chain))}]
}

# vertical strips cut at the target counts, from west to east
proc cut_strips {units targets_name} {
  upvar $targets_name targets
  global unit_place chain_count
  set sorted [lsort -integer -index 1 [lmap unit $units {list $unit [lindex $unit_place($unit) 0]}]]
  set chain 0
  set count 0
  set strips {}
  for {set i 0} {$i < $chain_count} {incr i} {
    dict set strips $i {}
  }
  foreach item $sorted {
    set unit [lindex $item 0]
    if {$count >= $targets($chain) && $chain < $chain_count - 1} {
      incr chain
      set count 0
    }
    dict lappend strips $chain $unit
    incr count [llength $unit]
  }
  return $strips
}

# A clock group smaller than half a chain goes whole into the chain whose
# strip holds most of it, to save lockup latches; larger groups are cut into
# the strips.
set min_target [lindex [lsort -integer [lmap chain [array names target] {set target($chain)}]] 0]
set strips [cut_strips $units target]
array unset group_size
foreach unit $units {
  incr group_size($unit_clock($unit)) [llength $unit]
}
array unset small_chain
foreach clock $clock_nets {
  if {$group_size($clock) > $min_target / 2} {
    continue
  }
  array unset votes
  dict for {chain members} $strips {
    foreach unit $members {
      if {$unit_clock($unit) eq $clock} {
        incr votes($chain) [llength $unit]
      }
    }
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get votes]] 0]
  set small_chain($clock) $best
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set rest($chain) $target($chain)
  set chain_units($chain) {}
}
set large_units {}
foreach unit $units {
  if {[info exists small_chain($unit_clock($unit))]} {
    set chain $small_chain($unit_clock($unit))
    lappend chain_units($chain) $unit
    incr rest($chain) -[llength $unit]
  } else {
    lappend large_units $unit
  }
}
dict for {chain members} [cut_strips $large_units rest] {
  lappend chain_units($chain) {*}$members
}

# scan ports
set scan_en_net [lindex [port_net scan_en] 0]
set scan_en_core [lindex [port_net scan_en] 1]
if {$scan_en_core ne ""} {
  set scan_en_net [$scan_en_core getNet]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_net "scan_in\[$chain\]"] net core place
  if {$core ne ""} {
    set net [$core getNet]
  }
  set source_net($chain) $net
  set source_place($chain) $place
  lassign [port_net "scan_out\[$chain\]"] net core place
  set sink_place($chain) $place
  if {$core ne ""} {
    set sink_iterm($chain) $core
    set sink_bterm($chain) ""
  } else {
    set sink_iterm($chain) ""
    set sink_bterm($chain) [$scan_block findBTerm "scan_out\[$chain\]"]
  }
}

# A serpentine runs away from the scan ports over the west half of a region
# and back over the east half, so both ends lie on the ports' side. Its rows
# are about sqrt(3 A / n) high, which keeps the wire short for scattered flops.
proc serpentine {units toward_south} {
  global unit_place
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lsort -integer [lmap unit $units {lindex $unit_place($unit) 0}]]
  set ys [lmap unit $units {lindex $unit_place($unit) 1}]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {max(2000, int(sqrt(3.0 * $width * $height / [llength $units])))}]
  set base [expr {$toward_south ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
  set keys {}
  foreach unit $units {
    lassign $unit_place($unit) x y
    set east [expr {$x > $middle}]
    set row [expr {abs($y - $base) / $pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$east} {
      set row [expr {-$row}]
    }
    lappend keys [list $unit $east $row $along]
  }
  set keys [lsort -integer -index 3 $keys]
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  return [lmap key $keys {lindex $key 0}]
}

# A small group, such as the panel output registers strung along their pads,
# is ordered by nearest neighbour from its outermost flop instead.
proc segment_order {units toward_south} {
  global unit_place
  if {[llength $units] > 400} {
    return [serpentine $units $toward_south]
  }
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    incr sum_x [lindex $unit_place($unit) 0]
    incr sum_y [lindex $unit_place($unit) 1]
  }
  set centroid [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
  set current ""
  foreach unit $units {
    if {$current eq "" || [distance $unit_place($unit) $centroid] > [distance $unit_place($current) $centroid]} {
      set current $unit
    }
  }
  set left [lsearch -all -inline -not -exact $units $current]
  set order [list $current]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $left {
      set d [distance $unit_place($unit) $unit_place($current)]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  return $order
}

# best place in the backbone for a segment or the partition
proc insertion {backbone first last source sink allow_ends} {
  global unit_place
  set count [llength $backbone]
  set best -1
  set best_cost 0
  for {set position 0} {$position <= $count} {incr position} {
    if {!$allow_ends && ($position == 0 || $position == $count)} {
      continue
    }
    set before [expr {$position == 0 ? $source : $unit_place([lindex $backbone [expr {$position - 1}]])}]
    set after [expr {$position == $count ? $sink : $unit_place([lindex $backbone $position])}]
    set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
    if {$best < 0 || $cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
  }
  return [expr {max(0, $best)}]
}

# chain order
# Each clock group is one segment. The largest rising group is the backbone,
# and the other segments go where they add the least wire.
# A falling-edge segment never sits at either end, since its half cycle
# would be lost against the tester's input or output delay.
set core_box [$scan_block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set toward_south [expr {([lindex $source_place($chain) 1] + [lindex $sink_place($chain) 1]) / 2 < $core_middle}]
  array unset segment
  foreach unit $chain_units($chain) {
    lappend segment($unit_clock($unit)) $unit
  }
  set main ""
  foreach clock [array names segment] {
    if {$edge_of($clock) eq "rise" && ($main eq "" || [llength $segment($clock)] > [llength $segment($main)])} {
      set main $clock
    }
  }
  if {$main eq ""} {
    utl::error FLW 25 "chain $chain has no rising-edge flops"
  }
  set backbone [segment_order $segment($main) $toward_south]
  array unset inserts
  foreach clock [lsort [array names segment]] {
    if {$clock eq $main} {
      continue
    }
    set ordered [segment_order $segment($clock) $toward_south]
    set first $unit_place([lindex $ordered 0])
    set last $unit_place([lindex $ordered end])
    set position [insertion $backbone $first $last $source_place($chain) $sink_place($chain) [expr {$edge_of($clock) eq "rise"}]]
    set rank [expr {$edge_of($clock) eq "rise" ? 0 : 2}]
    lappend inserts($position) [list $rank segment $ordered]
  }
  if {$partition_inst ne ""} {
    # The partition heads every chain, so its scan inputs stay on the scan_in
    # pads as in the RTL and its logic is compared unchanged.
    lappend inserts(0) [list -1 partition $partition_inst]
  }
  set order {}
  for {set position 0} {$position <= [llength $backbone]} {incr position} {
    if {[info exists inserts($position)]} {
      foreach insert [lsort -integer -index 0 $inserts($position)] {
        lassign $insert rank kind content
        if {$kind eq "partition"} {
          lappend order [list partition $content]
        } else {
          foreach unit $content {
            foreach flop $unit {
              lappend order [list flop $flop]
            }
          }
        }
      }
    }
    if {$position < [llength $backbone]} {
      foreach flop [lindex $backbone $position] {
        lappend order [list flop $flop]
      }
    }
  }
  set chain_order($chain) $order
}

# disconnect the tie-offs and the partition's direct feedthroughs
set old_sink_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$sink_iterm($chain) ne ""} {
    $sink_iterm($chain) disconnect
  } else {
    set old [$sink_bterm($chain) getNet]
    $sink_bterm($chain) disconnect
    lappend old_sink_nets $old
  }
  if {$partition_inst ne ""} {
    [$partition_inst findITerm "scan_in\[$chain\]"] disconnect
  }
}
set tie_removed 0
# by name, since the order of the deletions decides the ids of later objects,
# which the router's order follows
foreach name [lsort -unique [lmap net $old_sink_nets {$net getName}]] {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set ties {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr other
    }
  }
  if {!$other} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr tie_removed
    }
    odb::dbNet_destroy $net
  }
}

# A lockup latch, open while its clock is low, sits between rising-edge
# flops on different clock nets. It holds the bit for half a cycle, so skew or the panel branch's
# delay cannot race it through. Edge changes need none: those paths are half
# cycles already. The partition's exit has none either, since that latch
# would sit inside the partition and put scan_out on the falling edge; the
# hop is timed through the partition's views and repaired for hold instead.
proc lockup {chain index source_net clock_net place} {
  global lockup_master tie_master tie_high
  set block [ord::get_db_block]
  set name scan_chain${chain}_lockup$index
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm [lindex $tie_high 1]] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $source_net
  [$latch findITerm GATE_N] connect [$block findNet $clock_net]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return [list $latch $out]
}

# A hop longer than 100 um and a hop from a register that drives a port or a
# pad leave their flop through a buffer beside it. The scan wire then does
# not load a functional output such as a panel register's path to its pad.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set hop_limit [ord::microns_to_dbu 100.0]

# a port or pad on a net, or behind the placer's buffers on it
proc reaches_port {net depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return 1
    }
    if {$depth > 0 && [string match sg13g2_buf_* $master]} {
      set next [[[$iterm getInst] findITerm X] getNet]
      if {$next ne "NULL" && [reaches_port $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

array unset drives_port
foreach flop $flops {
  set net [[$flop findITerm Q] getNet]
  set drives_port($flop) [expr {$net ne "NULL" && [reaches_port $net 2]}]
}

proc hop_buffer {chain index net place} {
  global buffer_master
  set block [ord::get_db_block]
  set name scan_chain${chain}_buffer$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [lindex $place 0] [lindex $place 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_x]
  [$buffer findITerm X] connect $out
  return $out
}

# The chain's end is gated by scan_en, so scan_out stays low outside shift
# instead of following the last data flop, which has no reset, and never
# shares a net with another port.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

proc end_gate {chain net place} {
  global gate_master scan_en_net
  set block [ord::get_db_block]
  set name scan_chain${chain}_end
  set gate [odb::dbInst_create $block $gate_master $name]
  $gate setLocation [lindex $place 0] [lindex $place 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  set out [odb::dbNet_create $block ${name}_x]
  [$gate findITerm X] connect $out
  return $out
}

# stitch
set lockups 0
set buffers 0
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net $source_net($chain)
  set previous ""
  set latches 0
  set position 0
  foreach element [concat $chain_order($chain) [list [list sink ""]]] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      set clock $clock_of($inst)
      set edge $edge_of($clock)
      set place [inst_center $inst]
    } elseif {$kind eq "partition"} {
      set clock ""
      set edge rise
      set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set clock ""
      set edge ""
      set place $sink_place($chain)
    }
    # The end gate sits at the scan_out pad or port, where place.tcl gives it
    # scan_en on a branch of its own, and a hop buffer takes the long wire
    # off the last flop's output.
    if {$kind eq "sink"} {
      if {$previous ne "" && [distance [inst_center $previous] $place] > $hop_limit} {
        set net [hop_buffer $chain $buffers $net [inst_center $previous]]
        incr buffers
      }
      set net [end_gate $chain $net $place]
      break
    }
    if {$previous ne "" && $previous_edge eq "rise" && $edge eq "rise" && ($kind eq "partition" || $clock ne $previous_clock)} {
      lassign [lockup $chain $latches $net $previous_clock [inst_center $previous]] latch net
      lappend rows [list $chain $position lockup [$latch getName] $previous_clock 0 0]
      incr position
      incr latches
    } elseif {$previous ne "" && ![info exists follower($previous)] &&
              ($drives_port($previous) || [distance [inst_center $previous] $place] > $hop_limit)} {
      set net [hop_buffer $chain $buffers $net [inst_center $previous]]
      incr buffers
    }
    if {$kind eq "flop"} {
      reconnect [$inst findITerm SCD] $net
      reconnect [$inst findITerm SCE] $scan_en_net
      set net [output_net $inst Q scan_chain${chain}_q$position]
      lappend rows [list $chain $position flop [$inst getName] $clock 1 [expr {$edge eq "rise"}]]
      set previous $inst
      set previous_clock $clock
      set previous_edge $edge
    } else {
      [$inst findITerm "scan_in\[$chain\]"] connect $net
      set net [output_net $inst "scan_out\[$chain\]" scan_chain${chain}_partition]
      lappend rows [list $chain $position partition [$inst getName] [[[$inst findITerm clk] getNet] getName] \
        $partition_flops($chain) $partition_shift($chain)]
      set previous ""
    }
    incr position
  }
  if {$sink_iterm($chain) ne ""} {
    $sink_iterm($chain) connect $net
  } else {
    # the chain's last net takes the port's name, so no assign is written
    $sink_bterm($chain) connect $net
    set port [$sink_bterm($chain) getName]
    if {[llength [$net getBTerms]] == 1 && [$scan_block findNet $port] eq "NULL"} {
      $net rename $port
    }
  }
  set chain_latches($chain) $latches
  incr lockups $latches
}

# checks
set open_si 0
set open_se 0
set tied 0
foreach flop $flops {
  foreach pin {SCD SCE} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      incr [expr {$pin eq "SCD" ? "open_si" : "open_se"}]
      continue
    }
    if {![info exists driver_of($net)]} {
      set driver_of($net) [net_driver $net]
    }
    set driver $driver_of($net)
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
    if {$driver eq "" && ![llength [$net getBTerms]]} {
      incr [expr {$pin eq "SCD" ? "open_si" : "open_se"}]
    }
  }
  if {[[$flop findITerm SCE] getNet] ne $scan_en_net} {
    incr open_se
  }
}
set bad_sync 0
foreach flop [array names follower] {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $follower($flop)} {
      puts "synchronizer stage [$flop getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr bad_sync
    }
  }
  if {[llength [[[$flop findITerm Q] getNet] getBTerms]]} {
    puts "synchronizer stage [$flop getName] drives a port"
    incr bad_sync
  }
}
puts "scan pins: $open_si open SI, $open_se open SE, $tied tied to a constant;\
  [array size follower] synchronizer stages, $bad_sync not followed by their next stage"
if {$open_si || $open_se || $tied || $bad_sync} {
  utl::error FLW 26 "scan stitching left $open_si open SI, $open_se open SE, $tied constant scan pins and $bad_sync broken synchronizers"
}

# lengths and balance
set longest 0
set shortest -1
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set own($chain) 0
  set shift($chain) 0
}
foreach row $rows {
  lassign $row chain position kind name clock count cycles
  if {$kind eq "flop"} {
    incr own($chain)
    incr stitched
  }
  incr shift($chain) $cycles
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$own($chain) + $partition_flops($chain)}]
  set longest [expr {max($longest, $length($chain))}]
  set shortest [expr {$shortest < 0 ? $length($chain) : min($shortest, $length($chain))}]
}
if {$stitched != [llength $flops]} {
  utl::error FLW 27 "[llength $flops] scan flops, $stitched stitched"
}
set spread [expr {100.0 * ($longest - $shortest) / $longest}]

set report [open $out/reports/scan_chains.txt w]
puts $report [format "%-6s %8s %10s %8s %8s %8s" chain flops partition length shift lockups]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report [format "%-6d %8d %10d %8d %8d %8d" $chain $own($chain) $partition_flops($chain) \
    $length($chain) $shift($chain) $chain_latches($chain)]
}
puts $report [format "longest %d, shortest %d, spread %.1f%%" $longest $shortest $spread]
puts $report "hop buffers $buffers"
puts $report "removed tie cells $tie_removed"
puts $report ""
puts $report "segments"
set segment_start ""
foreach row [concat $rows [list {end}]] {
  lassign $row chain position kind name clock
  set key "$chain $kind $clock"
  if {$key ne $segment_start} {
    if {$segment_start ne ""} {
      puts $report [format "  chain %d %-9s %5d %s" {*}[lrange $segment_start 0 1] $segment_count [lindex $segment_start 2]]
    }
    set segment_start $key
    set segment_count 0
  }
  incr segment_count
}
close $report

set table [open $out/reports/scan_chains.tsv w]
puts $table "# chain position kind name clock flops shift"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# The functional constraints hold scan_in and scan_en at 0, and
# repair_design leaves a net under case analysis alone, so they are released
# for it to buffer the hops from the pads and the chain ends' gates.
foreach port [concat scan_en [lmap chain [lsort -integer [array names length]] {string cat "scan_in\[$chain\]"}]] {
  set pins [get_ports $port]
  lassign [port_net $port] net core
  if {$core ne ""} {
    lappend pins [get_pins [[$core getInst] getName]/[[$core getMTerm] getName]]
  }
  foreach pin $pins {
    catch {unset_case_analysis $pin}
  }
}

puts [format "scan chains %s flops, lockup latches %d, hop buffers %d, spread %.1f%%, stitched in %d ms" \
  [join [lmap chain [lsort -integer [array names length]] {set length($chain)}] /] $lockups $buffers $spread \
  [expr {[clock milliseconds] - $scan_start}]]
if {$spread > 10.0} {
  utl::error FLW 28 [format "scan chains differ by %.1f%%, more than 10%%" $spread]
}
