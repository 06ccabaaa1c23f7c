# hold repair on the routed chip, by a delay cell at each endpoint short of it
# Repair under incremental global routing placed about one buffer a minute
# here, single-threaded, against 135 endpoints (run f1).
set eco_hold_margin 0.06
set eco_hold_method delay

# Routed wires came out up to 20% over the global route's capacitance (run
# e1), so the ECO round also repairs slew and capacitance.
set eco_repair_design 1

# Output-port registers on clk that are clocked far ahead of the registers'
# mean arrival get clock buffers ahead of them. Sign-off holds port registers
# within 0.5 ns of the mean, and read the SPI block's irq register 0.50 ns
# early in run f3 (this session read 0.40 ns).
set eco_port_early 0.3
set eco_port_aim 0.15
set eco_port_skip {pnl_* scan_out*}

proc eco_block_edits {} {
  global eco_port_early eco_port_aim eco_port_skip panel_stage_delay db_block
  set db_block [ord::get_db_block]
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
    }
  }
  foreach trim $trims {
    lassign $trim name iterm stages early
    chain_ahead_of port_[string map {[ _ ] _} $name] $iterm $stages
    puts [format "eco: %s register %.3f ns before the mean of %.3f ns, %d clock buffers ahead of it" $name $early $mean $stages]
  }
}
