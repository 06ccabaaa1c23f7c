# hold repair on the routed chip, by a delay cell at each endpoint short of it
# Repair under incremental global routing placed about one buffer a minute
# here, single-threaded, against 135 endpoints (run f1).
set eco_hold_margin 0.06
set eco_hold_method delay

# Routed wires came out up to 20% over the global route's capacitance (run
# e1), so the ECO round also repairs slew and capacitance. repair_design
# sees only pin loads here, so nets that the extraction reads within 10% of
# their driver's capacitance limit are split as well (run f6: _13581_/Y at
# 301.5 fF at sign-off against 300 fF, on a 1.1 mm wire; trial t2 showed
# that repair_design with a margin left it as it was).
set eco_repair_design 1
set eco_cap_margin 0.1

# The same for slew at the frame macros' inputs: a net whose extracted slew at
# an SRAM input is within 10% of the SRAM's 0.5952 ns is split (run f8:
# A_DIN[42] of frame macro 5 at 0.72 ns, the next input at 0.52 ns).
set eco_macro_slew_margin 0.1

# A clock sink left on a tree net that also feeds the buffers of far
# registers hangs on a long wire (run f6: scan_chain0_lockup4/GATE_N on
# clknet_5_0_0_clk_core_regs, whose four far buffers span 1.6 mm, 0.36 ns of
# slew at the slow corner and 219 ps at typical, against 150 ps). A sink whose
# slow-corner clock slew is over this gets a clock buffer beside it, outside
# the panel branch, which is matched to pnl_clk (its three control registers
# read 0.20 to 0.21 ns there in run f6, within the limit).
set eco_clock_sink_slew 0.2

# Macro inputs behind the hold stage's delay cells get a diode too (run f6:
# frame macro 3's A_ADDR[3], driven by hold17426, a sg13g2_dlygate4sd3_1 from
# the hold stage after the clock tree, over 127 um of wire, under the 150 um at
# which global routing puts a diode, read 200.7 in the process-order antenna
# check against 200).
set eco_diode_drivers {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Output-port registers on clk that are clocked far ahead of the registers'
# mean arrival get clock buffers ahead of them. Sign-off holds port registers
# within 0.5 ns of the mean, and read the SPI block's irq register 0.50 ns
# early in run f3 (this session read 0.40 ns).
set eco_port_early 0.3
set eco_port_aim 0.15
set eco_port_skip {pnl_* scan_out*}

# A late output-port register, beside its pad at the die's edge, hangs on a
# buffer that the clock stage puts beside far registers. Run f19 read the
# three led_en registers 0.511 ns after the mean at sign-off (0.615 ns in this
# session) against its 0.5 ns. That buffer takes its clock one tree stage
# higher, from its parent's input net, which a trial on f19's chip read
# 0.15 ns earlier.
set eco_port_late 0.45

# Branch balancing on clk
# The routed tree puts the gated banks (the vector tables, the corner-turn
# columns, the register file) and the frame-store channel trees ahead of the
# ungated core registers: run f6 read 2.82 to 3.05 ns at the gates' banks,
# 2.93 to 3.68 ns in the channels and 3.05 to 3.85 ns on the ungated tree,
# a spread of 1.02 ns outside the panel branch against the specification's
# 0.8 ns. Each branch below a clock gate or a channel tree's root whose
# earliest register is more than eco_branch_spread ahead of the latest
# register gets clock buffers ahead of its root, as many as that spread asks
# and as the branch's latest register and the setup slack of the paths that
# its registers launch allow, less eco_branch_setup_keep. Hold on the paths
# that the delayed registers capture is repaired by the same round's delay
# cells and the next round.
set eco_branch_spread 0.7
set eco_branch_setup_keep 0.1
set eco_branch_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# register clock pins at or below an instance's output, through clock buffers
# and clock gates
proc eco_branch_registers {inst} {
  global eco_branch_masters
  set pins {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set output [$load getFirstOutput]
      if {$output ne "NULL" && ($master in [concat $::cts_root_buffer $::cts_buffers] || $master in $eco_branch_masters)} {
        lappend nets [$output getNet]
      } elseif {![[$load getMaster] isBlock] && [$load findITerm CLK] eq $iterm} {
        lappend pins [get_pins [$load getName]/CLK]
      }
    }
  }
  return $pins
}

# A cell named as its net is renamed, as the route stage does, since
# extraction otherwise misses the net.
proc eco_rename {buffers} {
  foreach buffer $buffers {
    $buffer rename [$buffer getName]_cell
  }
}

proc eco_balance_branches {} {
  global db_block eco_branch_spread eco_branch_setup_keep eco_branch_masters panel_delay_cell panel_stage_delay
  set panel [eco_branch_registers [$db_block findInst $panel_delay_cell]]
  set panel_names [lmap pin $panel {get_full_name $pin}]
  set latest 0.0
  set latest_pin ""
  # the registers of the clock report: rising-edge registers on clk
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [get_full_name $pin] in $panel_names ||
        "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  set floor [expr {$latest - $eco_branch_spread}]
  puts [format "eco: latest register on clk outside the panel branch %.3f ns at %s, branches aimed at %.3f ns or later" $latest $latest_pin $floor]
  # roots: clock gates on the clk tree, and the channel trees
  set roots {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] in $eco_branch_masters} {
      set clock_pin [get_pins [$inst getName]/CLK]
      if {"clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
        lappend roots $inst
      }
    }
  }
  # a channel tree's root is its one buffer on the top level
  # (clock_CHANNEL_LEVEL_GROUP, written by the clock stage, with _cell added by
  # the route stage where the name is a net's too)
  set channel_top {}
  foreach inst [$db_block getInsts] {
    if {[regexp {^clock_(channel_\d+)_(\d+)_(\d+)(_cell)?$} [$inst getName] -> channel level group]} {
      if {![dict exists $channel_top $channel] || $level > [lindex [dict get $channel_top $channel] 0]} {
        dict set channel_top $channel [list $level $inst]
      }
    }
  }
  dict for {channel entry} $channel_top {
    lappend roots [lindex $entry 1]
  }
  set trims {}
  foreach inst $roots {
    set pins [eco_branch_registers $inst]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
      continue
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    if {$early >= $floor} {
      continue
    }
    set setup 1e9
    foreach pin $pins {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "" && $slack < $setup} {
          set setup $slack
        }
      }
    }
    set room [expr {min($floor - $early + 0.04, $latest - $late, $setup - $eco_branch_setup_keep)}]
    set stages [expr {int(floor($room / $panel_stage_delay))}]
    puts [format "eco: branch %s, %d registers %.3f to %.3f ns, setup slack from them %.3f ns, %d clock buffers ahead" \
      [$inst getName] [llength $pins] $early $late $setup $stages]
    if {$stages > 0} {
      set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
      lappend trims [list $input $stages]
    }
  }
  # Leaves: a clock buffer on clk that drives registers itself and whose
  # registers all sit ahead of the floor is delayed the same way, unless a
  # root above it was delayed in this round (the next round sees the new
  # arrivals). The gated and channel branches alone left an ungated register
  # 0.85 ns ahead of the latest at the slow corner in run f8
  # (u_core.u_gather.out_data[29] at 3.005 ns against 3.854 ns).
  set taken [dict create]
  foreach trim $trims {
    foreach pin [eco_branch_registers [[lindex $trim 0] getInst]] {
      dict set taken [get_full_name $pin] 1
    }
  }
  set leaves 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $::cts_root_buffer $::cts_buffers]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set drives_register 0
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && ![[$load getMaster] isBlock] && [$load findITerm CLK] eq $iterm} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register} {
      continue
    }
    set input_pin [get_pins [$inst getName]/A]
    if {"clk" ni [lmap clock [get_property $input_pin clocks] {get_name $clock}]} {
      continue
    }
    set pins [eco_branch_registers $inst]
    set names [lmap pin $pins {get_full_name $pin}]
    set skip 0
    foreach name $names {
      if {[dict exists $taken $name] || $name in $panel_names} {
        set skip 1
        break
      }
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    if {$skip || [llength $arrivals] == 0 || "" in $arrivals} {
      continue
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    if {$early >= $floor} {
      continue
    }
    set setup 1e9
    foreach pin $pins {
      foreach output_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set slack [get_property $output_pin slack_max]
        if {$slack ne "" && $slack < $setup} {
          set setup $slack
        }
      }
    }
    set room [expr {min($floor - $early + 0.04, $latest - $late, $setup - $eco_branch_setup_keep)}]
    set stages [expr {int(floor($room / $panel_stage_delay))}]
    puts [format "eco: leaf %s, %d registers %.3f to %.3f ns, setup slack from them %.3f ns, %d clock buffers ahead" \
      [$inst getName] [llength $pins] $early $late $setup $stages]
    if {$stages > 0} {
      lappend trims [list [$inst findITerm A] $stages]
      incr leaves
      foreach name $names {
        dict set taken $name 1
      }
    }
  }
  set serial 0
  foreach trim $trims {
    lassign $trim input stages
    while {[$db_block findInst clock_trim_[incr serial]_1_cell] ne "NULL"} {}
    eco_rename [chain_ahead_of trim_$serial $input $stages]
  }
  puts "eco: [expr {[llength $trims] - $leaves}] branches and $leaves leaves delayed"
}

# Panel data ports that lead pnl_clk at their pads by more than this get a
# weaker cell as their pad's driver. The clock stage matches the panel branch
# on placement parasitics; routed wires then spread the ports' skews from
# -0.857 to +0.018 ns at the slow corner in run f8, against the
# specification's 0.8 ns. A port's driver becomes the strongest of the
# candidates that brings its earliest skew within the aim at the slow
# corner, or the one that comes nearest; none is taken that makes the port
# later than the latest port before the change, so the panel's setup
# slack, which the latest port sets, stays as it was. The driver is resized
# in place, so the routed parasitics of its nets stay as they were read.
set eco_panel_aim 0.74

# The clock stage sets the panel's skews by design, so these two guards
# should find nothing to do. Panel data that lag pnl_clk by more than this at
# the slow corner come within 0.05 ns of what the panel's setup allows
# (+0.09 ns in the specification's budget), so the pnl_clk register's clock
# then waits behind tree buffers, as far as the earliest port allows.
set eco_panel_late_aim 0.05
set eco_panel_chain_stage 0.10
set eco_panel_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}

# arrival of each transition at a pad pin from one clock, counted from the
# clock's ideal edge, as {corner transition side} -> ns, late paths the
# latest and early paths the earliest
proc eco_pad_latencies {pin clock_name} {
  set clock [sta::find_clock $clock_name]
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} $tag -> path_corner name mark]} {
          continue
        }
        if {$name ne $clock_name || [string match "*(genclk)*" $tag]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
        set key [list $path_corner $transition $side]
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

proc eco_pad_pin {port} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]] -filter "ref_name =~ sg13g2_IOPad*"]
  return [get_pins [get_full_name $pad]/pad]
}

# a port's earliest and latest skew against pnl_clk, as corner ->
# {earliest latest}, late against late, at the first corner only. In this
# session of two corners the divided clock's arrivals at its pad read about
# 3 ns late at the fast corner and on early paths (trial t7: 6.78 ns late
# latency at fast against 3.4 ns of the data, where the check's own session
# of one corner reads a skew of -0.6 ns), so only the slow corner's late
# paths, where the check reads the earliest skew, are judged here; at the
# fast corner the check reads the skews 0.2 ns inside the limit (run f8).
proc eco_port_skews {port clock_latency} {
  global corners
  sta::worst_slack_cmd max
  set data [eco_pad_latencies [eco_pad_pin $port] clk]
  set result {}
  foreach corner [lindex $corners 0] {
    set skews {}
    foreach transition {rise fall} {
      foreach side {max} {
        foreach edge {rise fall} {
          set data_key [list $corner $transition $side]
          set clock_key [list $corner $edge $side]
          if {[dict exists $data $data_key] && [dict exists $clock_latency $clock_key]} {
            lappend skews [expr {[dict get $data $data_key] - [dict get $clock_latency $clock_key]}]
          }
        }
      }
    }
    if {[llength $skews] == 0} {
      return {}
    }
    dict set result $corner [list [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }
  return $result
}

# skews of every panel port against pnl_clk at the judged corner, with the
# earliest and latest of them
proc eco_panel_skews {} {
  global corners panel_ports panel_clock_port
  sta::worst_slack_cmd max
  set clock_latency [eco_pad_latencies [eco_pad_pin $panel_clock_port] pnl_clk_divided]
  set skews {}
  foreach port [get_ports $panel_ports] {
    set name [get_name $port]
    set port_skews [eco_port_skews $name $clock_latency]
    if {[dict size $port_skews] != 1} {
      puts "eco: panel port $name has no skew at every corner, left as it is"
      continue
    }
    dict set skews $name $port_skews
  }
  set corner [lindex $corners 0]
  set latest -1e9
  set earliest 1e9
  dict for {name port_skews} $skews {
    lassign [dict get $port_skews $corner] early late
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  puts [format "eco: panel skews at %s from %.3f to %.3f ns" $corner $earliest $latest]
  return [list $clock_latency $skews $earliest $latest]
}

proc eco_panel_spread {} {
  global db_block corners panel_ports panel_clock_port eco_panel_aim eco_panel_cells panel_stage_delay
  global eco_panel_late_aim eco_panel_chain_stage eco_clock_sink_slew
  set judged [lindex $corners 0]
  lassign [eco_panel_skews] clock_latency skews earliest($judged) latest($judged)

  # Late data: the pnl_clk register's clock waits behind tree buffers. The
  # buffers are counted at the chain's measured 0.10 ns a stage (run f11),
  # since timing here does not see new cells until the next round extracts
  # them, and a pnl_clk sink that is still slow is left to that round.
  set register [port_register $panel_clock_port]
  set clock_pin [$register findITerm CLK]
  set clock_slew [get_property [get_pins "[$register getName]/[[$clock_pin getMTerm] getName]"] slew_max]
  set late_short [expr {$latest($judged) - $eco_panel_late_aim}]
  if {$late_short > 0} {
    set stages [expr {min(int(ceil($late_short / $eco_panel_chain_stage)),
                          int(floor(($earliest($judged) + $eco_panel_aim) / $eco_panel_chain_stage)))}]
    if {$clock_slew > $eco_clock_sink_slew} {
      puts [format "eco: panel data lag pnl_clk by %.3f ns, its register's clock slew %.3f ns is repaired first" \
        $latest($judged) $clock_slew]
    } elseif {$stages < 1} {
      puts [format "eco: panel data lag pnl_clk by %.3f ns, no room before the earliest port" $latest($judged)]
    } else {
      set round 0
      while {[$db_block findInst clock_panel_clock_[incr round]_1_cell] ne "NULL"} {}
      eco_rename [chain_ahead_of panel_clock_$round $clock_pin $stages]
      puts [format "eco: panel data lag pnl_clk by %.3f ns, %d clock buffers ahead of %s" \
        $latest($judged) $stages [$register getName]]
      # the early ports are judged again in the next round
      return
    }
  }
  set serial 0
  set changed 0
  dict for {name port_skews} $skews {
    set short 0.0
    foreach corner $judged {
      set short [expr {max($short, -$eco_panel_aim - [lindex [dict get $port_skews $corner] 0])}]
    }
    if {$short <= 0} {
      continue
    }
    set driver [get_cells -of_objects [pad_driver $name]]
    set original [get_property $driver ref_name]
    set db_driver [[sta::sta_to_db_pin [pad_driver $name]] getInst]
    if {[$db_driver isDoNotTouch]} {
      puts [format "eco: panel port %s short of the aim by %.3f ns, its output buffer is part of the clock stage's design and stays" $name $short]
      continue
    }
    if {[$db_driver findITerm CLK] ne "NULL"} {
      # The port's register drives its pad itself: its clock gets tree
      # buffers ahead of it instead, as many as the shortfall asks and as the
      # latest port allows. The next round reads the result on routed wires.
      lassign [dict get $port_skews $judged] early late
      set stages [expr {min(int(ceil($short / $panel_stage_delay)), int(floor(($latest($judged) - $late) / $panel_stage_delay)))}]
      if {$stages < 1} {
        puts [format "eco: panel port %s short of the aim by %.3f ns, its register has no room before the latest port" $name $short]
        continue
      }
      set chain panel_port_[string map {[ _ ] _} $name]
      set round 0
      while {[$db_block findInst clock_${chain}_[incr round]_1_cell] ne "NULL"} {}
      eco_rename [chain_ahead_of ${chain}_$round [$db_driver findITerm CLK] $stages]
      incr changed
      puts [format "eco: panel port %s short of the aim by %.3f ns, %d clock buffers ahead of its register %s" \
        $name $short $stages [get_full_name $driver]]
      continue
    }
    set best ""
    set best_short $short
    # only cells weaker than the driver as it stands
    set candidates $eco_panel_cells
    set position [lsearch -exact $eco_panel_cells $original]
    if {$position >= 0} {
      set candidates [lrange $eco_panel_cells [expr {$position + 1}] end]
    }
    foreach master_name $candidates {
      replace_cell $driver [lindex [get_lib_cells */$master_name] 0]
      set trial [eco_port_skews $name $clock_latency]
      set fits 1
      set left 0.0
      foreach corner $judged {
        lassign [dict get $trial $corner] early late
        if {$late > $latest($corner)} {
          set fits 0
        }
        set left [expr {max($left, -$eco_panel_aim - $early)}]
      }
      puts [format "eco: panel port %s driven by %s: %s" $name $master_name \
        [join [lmap corner $judged {format "%s %.3f to %.3f ns" $corner {*}[dict get $trial $corner]}] ", "]]
      if {$fits && $left < $best_short} {
        set best $master_name
        set best_short $left
      }
      if {$fits && $left <= 0} {
        break
      }
    }
    replace_cell $driver [lindex [get_lib_cells */$original] 0]
    if {$best eq ""} {
      puts [format "eco: panel port %s short of the aim by %.3f ns, no weaker driver fits" $name $short]
      continue
    }
    replace_cell $driver [lindex [get_lib_cells */$best] 0]
    incr changed
    puts [format "eco: panel port %s short of the aim by %.3f ns, its pad driver %s from %s to %s" \
      $name $short [get_full_name $driver] $original $best]
  }
  puts "eco: $changed panel ports delayed"
}

# Setup on the routed chip
# Weak drivers that routing leaves on long wires are sized up in place: in
# run f16 an a21oi_1 and a nand2_1 drove 480 um each on the path into
# u_corner_turn.drain_plane[3] and took 1.6 and 2.0 ns at the slow corner
# (setup -1.138 ns). On each path under the margin, every driver whose
# output slew exceeds eco_setup_slew gets the next drive strength of its
# cell, kept only if its endpoint gains. Flops, latches, clock cells and
# delay cells stay as they are.
set eco_setup_margin 0.3
set eco_setup_slew 0.5
set eco_setup_keep {sg13g2_sdf* sg13g2_dll* sg13g2_slgcp* sg13g2_lgcp* sg13g2_dlygate* sg13g2_IOPad* sg13g2_antennanp}

proc eco_next_size {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base strength]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $strength} {
      continue
    }
    set cells [get_lib_cells -quiet */${base}_$next]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern ${base}_$next]} {
        set barred 1
      }
    }
    if {[llength $cells] && !$barred} {
      return [lindex $cells 0]
    }
  }
  return ""
}

proc eco_size_setup {} {
  global eco_setup_margin eco_setup_slew eco_setup_keep
  set sized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    # drivers listed by name first, since an edit voids the paths
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[llength [get_ports -quiet $endpoint]]} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $eco_setup_slew} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $candidates $name]} {
          dict set candidates $name [list $endpoint $slew]
        }
      }
    }
    set changed 0
    dict for {name entry} $candidates {
      lassign $entry endpoint slew
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set kept 0
      foreach pattern $eco_setup_keep {
        if {[string match $pattern $master]} {
          set kept 1
        }
      }
      set db_inst [sta::sta_to_db_inst $cell]
      set output [$db_inst getFirstOutput]
      if {$kept || [$db_inst isDoNotTouch] || $output eq "NULL" || [$output getNet] eq "NULL" ||
          [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set bigger [eco_next_size $master]
      if {$bigger eq ""} {
        continue
      }
      set before [get_property [get_pins $endpoint] slack_max]
      replace_cell $cell $bigger
      set after [get_property [get_pins $endpoint] slack_max]
      if {$after > $before + 0.005} {
        incr changed
        incr sized
        puts [format "eco: %s from %s to %s at %.3f ns of slew, %s from %.3f to %.3f ns" \
          $name $master [get_name $bigger] $slew $endpoint $before $after]
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "eco: $sized drivers sized up for setup"
}

proc eco_block_edits {} {
  global eco_port_early eco_port_aim eco_port_skip panel_stage_delay db_block eco_clock_sink_slew
  global panel_delay_cell eco_port_late
  set db_block [ord::get_db_block]
  eco_size_setup
  # the panel branch is matched to pnl_clk and stays as it is
  set panel_names [lmap pin [eco_branch_registers [$db_block findInst $panel_delay_cell]] {get_full_name $pin}]
  eco_panel_spread
  set slow_sinks {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_clock_sink_slew && [get_full_name $pin] ni $panel_names} {
      lappend slow_sinks [list [sta::sta_to_db_pin $pin] [get_full_name $pin] $slew]
    }
  }
  set serial 0
  foreach sink $slow_sinks {
    lassign $sink iterm name slew
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    while {[$db_block findInst clock_sink_[incr serial]_1_cell] ne "NULL"} {}
    eco_rename [chain_ahead_of sink_$serial $iterm 1]
    puts [format "eco: clock sink %s at %.3f ns of slew, a clock buffer beside it" $name $slew]
  }
  puts "eco: [llength $slow_sinks] clock sinks over $eco_clock_sink_slew ns of slew"
  eco_balance_branches
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set trims {}
  set late_ports {}
  foreach port [all_outputs] {
    set name [get_name $port]
    set skipped 0
    foreach pattern $eco_port_skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped || [catch {pad_driver $name} driver] || [llength $driver] == 0} {
      continue
    }
    set register [port_register $name]
    if {$register eq ""} {
      continue
    }
    set pin [get_pins [$register getName]/CLK]
    if {"clk" ni [get_name [get_property $pin clocks]]} {
      continue
    }
    set early [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {$early > $eco_port_early} {
      set stages [expr {int(ceil(($early - $eco_port_aim) / $panel_stage_delay))}]
      lappend trims [list $name [$register findITerm CLK] $stages $early]
    } elseif {-$early > $eco_port_late} {
      lappend late_ports [list $name [$register findITerm CLK] [expr {-$early}]]
    }
  }
  foreach trim $trims {
    lassign $trim name iterm stages early
    chain_ahead_of port_[string map {[ _ ] _} $name] $iterm $stages
    puts [format "eco: %s register %.3f ns before the mean of %.3f ns, %d clock buffers ahead of it" $name $early $mean $stages]
  }
  eco_pull_late_ports $late_ports $mean
}

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# each late port register's clock buffer moves one stage up the tree
proc eco_pull_late_ports {late_ports mean} {
  set moved {}
  foreach entry $late_ports {
    lassign $entry name iterm late
    set buffer [eco_clock_driver [$iterm getNet]]
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL" || [dict exists $moved [$buffer getName]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set parent [eco_clock_driver $input]
    if {$parent eq "" || [$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL" ||
        ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      puts [format "eco: %s register %.3f ns after the mean, no tree stage above %s" $name $late [$buffer getName]]
      continue
    }
    set upper [[$parent findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    # no cell moves, so the ECO's reroute would keep both nets' old wires
    foreach net [list $input $upper] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    dict set moved [$buffer getName] 1
    puts [format "eco: %s register %.3f ns after the mean of %.3f ns, %s from %s to %s" \
      $name $late $mean [$buffer getName] [$input getName] [$upper getName]]
  }
}

# Test clock branches, aligned in capture on the extracted parasitics
# In capture the clock muxes put the pixel and SPI trees on clk, and their
# registers exchange data with clk registers in both directions. The clock
# stage hangs each mux's test input on placement parasitics, which routed
# wires then move: run f15 read the SPI tree 0.66 ns ahead of its partners at
# the slow corner (2.467 against 3.130 ns) and the pixel tree 0.67 ns behind
# them (3.903 against 3.237 ns), where the clock stage had estimated the SPI
# branch on its target. A branch whose registers' mean lies more than
# eco_test_tolerance ahead of its partners' mean (slow corner) gets clock
# buffers ahead of the mux's test input, which only test mode sees. A late
# branch is reported and left to the capture round's hold repair.
set eco_test_tolerance 0.15

source flow/scripts/test_branches.tcl

# returns {iterm stages} for each branch to delay
proc eco_align_test_plan {} {
  global cts_held_pins eco_test_tolerance panel_stage_delay
  set plan {}
  foreach pattern $cts_held_pins {
    foreach pin [get_pins -quiet $pattern] {
      set sinks [test_branch_sinks $pin]
      set partners [test_branch_partners $sinks]
      set mine [test_branch_mean $sinks clk]
      set theirs [test_branch_mean $partners clk]
      if {$mine eq "" || $theirs eq ""} {
        utl::error FLW 81 "test branch [get_full_name $pin]: no arrivals at its [llength $sinks] registers or [llength $partners] partners"
      }
      set offset [expr {$mine - $theirs}]
      puts [format "eco: test branch %s, %d registers at %.3f ns, %d partners at %.3f ns, offset %+.3f ns" \
        [get_full_name $pin] [llength $sinks] $mine [llength $partners] $theirs $offset]
      if {$offset < -$eco_test_tolerance} {
        set stages [expr {int(round(-$offset / $panel_stage_delay))}]
        lappend plan [list [sta::sta_to_db_pin $pin] $stages [get_full_name $pin]]
      } elseif {$offset > $eco_test_tolerance} {
        puts [format "eco: test branch %s late by %.3f ns, left to hold repair in capture" [get_full_name $pin] $offset]
      }
    }
  }
  return $plan
}

proc eco_align_test_apply {plan} {
  global db_block
  set db_block [ord::get_db_block]
  set serial 0
  foreach entry $plan {
    lassign $entry iterm stages name
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    while {[$db_block findInst clock_test_align_[incr serial]_1_cell] ne "NULL"} {}
    eco_rename [chain_ahead_of test_align_$serial $iterm $stages]
    $inst setDoNotTouch $touch
    puts "eco: $stages clock buffers ahead of $name"
  }
}
