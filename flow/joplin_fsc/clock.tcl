# tree settings, read by the clock stage
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8.
# Trunk buffers every 250 um keep the tree near 13 levels on this core.
set cts_main_clock clk
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_macro_cluster_diameter 100

# every clock net from the constraints
set cts_clock_nets {}

# The divider output is the forwarded clock's data up to its pad, so it gets
# no tree of its own.
set cts_skip_nets {pad_e05_pnl_clk.c2p}
set cts_hold_margin 0.03

# Registers over 250 um from their tree buffer get a buffer beside them. The
# panel branch is left alone, since it is matched to pnl_clk after the tree.
set cts_far_distance 250
set cts_far_skip_nets {*u_core.u_panel_port.clk_out}

# In test mode the clock muxes put the pixel and SPI domains on clk, so their
# test inputs are hung on the tree ahead of the registers by the local
# trees' latency.
set cts_held_pins {*_clock_mux.mux/A1}

# branches hung on the tree by hand
set cts_hang_buffer sg13g2_buf_8
set cts_hang_spacing 250
set cts_stage_delay 0.2
set cts_hang_tolerance 0.1
set cts_pad_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_2 0.1}

# largest spread of clock arrivals within one clock, for the clock report
set clock_skew_limit_ns 0.8

# forwarded panel clock
set panel_ports {pnl_data* pnl_valid pnl_row pnl_plane pnl_show}
set panel_clock_port pnl_clk
set panel_delay_cell u_core.u_panel_port.output_delay.delay
set panel_divider_inverter u_core.u_panel_port.divider_clock.inverter

# Data is aimed ahead of pnl_clk at the pads, since the panel's setup side is
# the tight one and hold has 3 ns to spare. Routing moved the data 0.15 ns
# further ahead in run f2, and the routed skews spread 0.66 ns around their
# mean, so this aim gives about -0.71 ns worst skew and +0.17 ns setup.
set panel_skew_target -0.25
set panel_chain_buffer sg13g2_buf_8
set panel_stage_delay 0.08

# Frame-store channels
# The builder's H-tree over the whole core puts the registers between the
# frame SRAMs behind long detours round the macros (stages of 0.67 and
# 0.47 ns, register spread 1.49 ns after the tree in trial c3), so the registers
# in each channel are taken off the clock net here (clock gates stay on it,
# so that the builder still grows their branches), get a tree of their own
# along the channel, and its root is hung on the built tree at the core
# registers' arrival.
set cts_channel_buffers {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set cts_channel_margin 40.0
set channel_sinks {}

proc before_clock_tree {} {
  global macro_masters cts_channel_margin channel_sinks
  set block_db [ord::get_db_block]
  set boxes {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set channels {}
  foreach top [lsort -integer -unique [lmap box $boxes {lindex $box 3}]] {
    foreach bottom [lsort -integer -unique [lmap box $boxes {lindex $box 1}]] {
      set gap [expr {$bottom - $top}]
      if {$gap > [ord::microns_to_dbu 100] && $gap < [ord::microns_to_dbu 400]} {
        lappend channels [list $top $bottom]
      }
    }
  }
  set margin [ord::microns_to_dbu $cts_channel_margin]

  # the core clock net, driven by the clock pad
  set clock_net ""
  foreach net [$block_db getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_IOPadIn* [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] > 100} {
      set clock_net $net
    }
  }
  if {$clock_net eq ""} {
    utl::error FLW 62 "no core clock net found at the clock pad"
  }
  set index 0
  foreach channel $channels {
    lassign $channel low high
    set members {}
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" || [$inst findITerm CLK] ne $iterm ||
          ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $west - $margin && $x <= $east + $margin && $y >= $low - $margin && $y <= $high + $margin} {
        lappend members $iterm
      }
    }
    if {[llength $members] < 16} {
      continue
    }
    foreach iterm $members {
      $iterm disconnect
    }
    dict set channel_sinks channel_[incr index] [list $members [$clock_net getName]]
    puts "channel $index: [llength $members] registers held off the tree"
  }
}

# Builds a tree over pins by location, fanout at most the cluster size at
# every level, buffers at their loads' centroid, and returns the root's input.
proc build_channel_tree {name iterms} {
  global db_block cts_cluster_size cts_channel_buffers
  set items {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set level 0
  set count 0
  while {1} {
    set master [[ord::get_db] findMaster [lindex $cts_channel_buffers [expr {min($level, [llength $cts_channel_buffers] - 1)}]]]
    set items [lsort -integer -index 1 $items]
    set groups [expr {([llength $items] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $items] / $groups}]
      set last [expr {($group + 1) * [llength $items] / $groups - 1}]
      set members [lrange $items $first $last]
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set buffer [odb::dbInst_create $db_block $master clock_${name}_${level}_$group]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set net [odb::dbNet_create $db_block clock_${name}_${level}_$group]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach member $members {
        [lindex $member 0] connect $net
      }
      incr count
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    incr level
    if {[llength $items] == 1} {
      break
    }
  }
  puts [format "%s: %d registers, %d buffers in %d levels" $name [llength $iterms] $count $level]
  return [lindex $items 0 0]
}

# Channel trees, each measured from a temporary feed off the tree root and
# then hung so that its registers land at the core registers' arrival.
proc hang_channel_trees {} {
  global db_block channel_sinks register_arrival
  set branches {}
  dict for {name entry} $channel_sinks {
    lassign $entry iterms clock_net
    set root [build_channel_tree $name $iterms]
    set feed [odb::dbInst_create $db_block [[$root getInst] getMaster] clock_${name}_feed]
    $feed setLocation {*}[[$root getInst] getLocation]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect [$db_block findNet $clock_net]
    set feed_net [odb::dbNet_create $db_block clock_${name}_feed]
    [$feed findITerm X] connect $feed_net
    $root connect $feed_net
    estimate_parasitics -placement
    set pins [lmap iterm $iterms {get_pins [pin_name $iterm]}]
    set internal [expr {[mean [rise_arrivals $pins]] - [lindex [rise_arrivals [get_pins [pin_name $root]]] 0]}]
    $root disconnect
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
    puts [format "%s: %.3f ns from its root to its registers" $name $internal]
    lappend branches [hang_clock_pins $name [list $root] [expr {$register_arrival - $internal}]]
  }
  if {[llength $branches]} {
    settle_branches $branches
  }
}

# cell output that drives a port's pad
proc pad_driver {port} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]] -filter "ref_name =~ sg13g2_IOPad*"]
  set net [get_nets -of_objects [get_pins [get_full_name $pad]/c2p]]
  return [get_pins -of_objects $net -filter "direction == output"]
}

# mean late arrival of both transitions at a pin, from a launch edge
proc output_latency {pin edge} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall]) / 2.0 - $edge}]
}

# Data-to-clock skew of the panel outputs, taken where each output's last
# cell drives its pad. The divider is launched on the falling edge of clk,
# half a period after the data. The pads are alike, and the forwarded clock
# itself starts only at its pad, so timing from both scenes of this session
# stays out of the figure.
proc panel_output_skew {} {
  global panel_ports panel_clock_port cts_main_clock
  set data {}
  foreach port [get_ports $panel_ports] {
    lappend data [output_latency [pad_driver [get_name $port]] 0.0]
  }
  set half_period [expr {[get_property [get_clocks $cts_main_clock] period] / 2.0}]
  return [expr {[mean $data] - [output_latency [pad_driver $panel_clock_port] $half_period]}]
}

# register behind a port's pad, through buffers
proc port_register {port} {
  set inst [[sta::sta_to_db_pin [pad_driver $port]] getInst]
  while {[$inst findITerm CLK] eq "NULL"} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return $inst
}

# register clock pins below a net, through buffers
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[[$inst getMaster] getName] in [concat $::cts_root_buffer $::cts_buffers] && $output ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks [get_pins [pin_name $iterm]]
      }
    }
  }
  return $sinks
}

# Puts stages of buffers between a pin and its net, spread from the net's
# driver towards the pin, and returns the buffers.
proc chain_ahead_of {name iterm stages} {
  global db_block panel_chain_buffer
  set master [[ord::get_db] findMaster $panel_chain_buffer]
  set feed [$iterm getNet]
  lassign [[$feed getFirstOutput] getInst] driver
  lassign [$driver getLocation] from_x from_y
  lassign [[$iterm getInst] getLocation] to_x to_y
  $iterm disconnect
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $db_block $master clock_${name}_$stage]
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $db_block clock_${name}_$stage]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    lappend buffers $buffer
  }
  $iterm connect $feed
  return $buffers
}

# removes a chain and joins the pin to the chain's feed again
proc remove_chain {iterm buffers} {
  set feed [[[lindex $buffers 0] findITerm A] getNet]
  $iterm disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $iterm connect $feed
}

# Panel branch
# The output registers stay on the tree that the builder made below the
# delay cell. The delay cell and the divider's inverter are moved to the
# root of that branch and fed by one new buffer, hung so that the output
# registers land at the core registers' arrival. The divider output gets
# the same buffer as the data outputs ahead of its pad, and the divider
# clock a chain of tree buffers that matches the branch.
proc after_clock_tree {} {
  hang_channel_trees
  global db_block register_arrival panel_delay_cell panel_divider_inverter panel_skew_target
  global panel_ports panel_clock_port panel_stage_delay
  set delay_cell [$db_block findInst $panel_delay_cell]
  set inverter [$db_block findInst $panel_divider_inverter]
  set branch [[$delay_cell findITerm X] getNet]
  set root ""
  foreach iterm [$branch getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      set root [$iterm getInst]
    }
  }
  lassign [$root getLocation] x y
  $delay_cell setLocation [expr {$x - 4000}] $y
  $inverter setLocation [expr {$x - 4000}] [expr {$y + 3780}]
  foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      set divider_clock $iterm
    }
  }

  # divider output buffered like the data outputs
  set data_pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_name [lindex [get_ports $panel_ports] 0]]]] -filter "ref_name =~ sg13g2_IOPad*"]
  set data_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $data_pad]/c2p]] -filter "direction == output"]]
  set output_buffer [get_property $data_driver ref_name]
  if {![string match sg13g2_buf_* $output_buffer]} {
    set output_buffer sg13g2_buf_8
  }
  set clock_pad [get_cells -of_objects [get_pins -of_objects [get_nets $panel_clock_port]] -filter "ref_name =~ sg13g2_IOPad*"]
  set divider [$divider_clock getInst]
  lassign [$divider getLocation] x y
  insert_buffer -buffer_cell $output_buffer -load_pins [get_pins [get_full_name $clock_pad]/c2p] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 3780}]]] \
    -buffer_name panel_clock_output -net_name panel_clock_output
  estimate_parasitics -placement

  set sinks [branch_sinks $branch]
  set delay_input [$delay_cell findITerm A]
  set branch_latency [expr {[mean [rise_arrivals $sinks]] - [lindex [rise_arrivals [get_pins [pin_name $delay_input]]] 0]}]
  puts [format "panel branch: %d registers, %.3f ns from the delay cell input" [llength $sinks] $branch_latency]

  set inverter_input [$inverter findITerm A]
  $delay_input disconnect
  $inverter_input disconnect
  settle_branches [list [hang_clock_pins panel [list $delay_input $inverter_input] [expr {$register_arrival - $branch_latency}]]]

  # Leaves of the branch that reach their pads early get tree buffers ahead
  # of them, up to the latest leaf.
  set leaves {}
  foreach port [get_ports $panel_ports] {
    set register [port_register [get_name $port]]
    set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
    dict lappend leaves [[$leaf getInst] getName] [output_latency [pad_driver [get_name $port]] 0.0]
  }
  set latest 0.0
  dict for {leaf latencies} $leaves {
    set latest [expr {max($latest, [mean $latencies])}]
  }
  set index 0
  dict for {leaf latencies} $leaves {
    set stages [expr {round(($latest - [mean $latencies]) / $panel_stage_delay)}]
    if {$stages > 0} {
      chain_ahead_of panel_leaf_[incr index] [[$db_block findInst $leaf] findITerm A] $stages
    }
  }
  estimate_parasitics -placement
  puts [format "panel branch: %d of %d leaves delayed towards %.3f ns" $index [dict size $leaves] $latest]


  # divider clock chain, or a chain ahead of the delay cell if the data is early
  set skew [panel_output_skew]
  puts [format "panel output skew %.3f ns before matching" $skew]
  set pin [expr {$skew > $panel_skew_target ? $divider_clock : $delay_input}]
  set error [expr {abs($skew - $panel_skew_target)}]
  set stages [expr {round($error / $panel_stage_delay)}]
  if {$stages == 0} {
    return
  }
  # A stage's delay grows with the chain (12 stages moved the skew 0.75 ns
  # and 16 moved it 1.13 ns in run f2), so the count is searched.
  set tried [dict create]
  set best_stages 0
  set best_error $error
  set step $panel_stage_delay
  while {$stages > 0 && ![dict exists $tried $stages] && [dict size $tried] < 8} {
    set chain [chain_ahead_of panel_match $pin $stages]
    estimate_parasitics -placement
    set matched [panel_output_skew]
    puts [format "panel chain of %d buffers: output skew %.3f ns" $stages $matched]
    dict set tried $stages $matched
    set left [expr {abs($matched - $panel_skew_target)}]
    if {$left < $best_error} {
      set best_error $left
      set best_stages $stages
    }
    remove_chain $pin $chain
    if {abs($skew - $matched) / $stages > 0.01} {
      set step [expr {abs($skew - $matched) / $stages}]
    }
    if {$left <= $step / 2.0} {
      break
    }
    # moves towards the aim by the mean step of this chain, one stage at least
    set change [expr {round(($matched - $panel_skew_target) / $step)}]
    if {$pin eq $delay_input} {
      set change [expr {-$change}]
    }
    if {$change == 0} {
      set change [expr {($matched > $panel_skew_target) == ($pin eq $divider_clock) ? 1 : -1}]
    }
    set stages [expr {$stages + $change}]
  }
  if {$best_stages > 0} {
    chain_ahead_of panel_match $pin $best_stages
    estimate_parasitics -placement
  }
  puts [format "panel chain kept: %d buffers, output skew %.3f ns against the aim of %.3f ns" \
    $best_stages [panel_output_skew] $panel_skew_target]
}

# Hold repair on global-route parasitics ran single-threaded for over 20
# minutes here, rerouting after each buffer (run f1), so the chip repairs
# hold on placement parasitics at that stage and leaves the rest to the ECO.
set grt_hold_on_placement 1
