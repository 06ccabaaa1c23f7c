set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func bist shift capture}} {
  error "unknown mode $mode"
}

# core side of a port's pad
proc pad_core_pin {port name} {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets $port]] -filter "ref_name =~ sg13g2_IOPad*"]
  return [get_pins [get_full_name $pad]/$name]
}

# scan test: shift with scan_en high, capture with it low, both at 25 MHz
# from the tester on clk
set scan_test [expr {$mode in {shift capture}}]

# core clock
if {$scan_test} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period 11.428 [get_ports clk]
}

# pixel and spi clocks
# In scan test the clock muxes put both domains on clk, so neither clock
# exists, and every crossing of the functional modes is a path within clk.
if {!$scan_test} {
  create_clock -name vid_pclk -period 40.0 [get_ports vid_pclk]
  create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
}

# forwarded panel clock
# The divider register toggles on each falling edge of clk. Its clock is
# defined at the input of the pnl_clk pad rather than on the register output,
# where it stops the clock tree builder. In scan test the divider is an
# ordinary falling-edge register on clk, and the tester strobes the pad.
if {!$scan_test} {
  set divider_out [pad_core_pin pnl_clk c2p]
  create_generated_clock -name pnl_clk_divided -source [get_ports clk] -edges {2 4 6} $divider_out
  create_generated_clock -name pnl_clk -source $divider_out -master_clock pnl_clk_divided -divide_by 1 [get_ports pnl_clk]
}

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the analog pad has one abstract view for every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# mode constants
# OpenSTA passes no constant through an input pad, so each one is set on the
# pad's core pin as well as on the port. The BIST enable is a register, so BIST
# paths are timed in every mode and bist takes the functional constants.
# test_mode selects clk at the clock muxes and the pin reset at the reset
# synchronizers' bypass, and holds every clock gate open through its test
# enable (test_mode or scan_en), so that each register captures on every
# tester pulse in capture as in shift.
set test_value [expr {$scan_test ? 1 : 0}]
set shift_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [pad_core_pin test_mode p2c]
# scan_en is high through shift and low in the functional modes. In capture
# it is left free and timed as data, since the tester lowers it after the
# last shift edge and raises it after the capture edge, and every scan flop
# and chain end gate must see each change after its own edge's hold.
if {$mode ne "capture"} {
  set_case_analysis $shift_value [get_ports scan_en]
  set_case_analysis $shift_value [pad_core_pin scan_en p2c]
}
if {$scan_test} {
  # The tester holds rst_n high through shift and capture: with test_mode
  # high it reaches every asynchronous clear directly, past the
  # synchronizers, and a pulse between load and capture would clear the
  # loaded state. The reset network is left to the functional reset test.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [pad_core_pin rst_n p2c]
} else {
  # scan flops ignore their scan data while scan_en is low
  foreach port [get_ports scan_in*] {
    set_case_analysis 0 $port
    set_case_analysis 0 [pad_core_pin [get_name $port] p2c]
  }
}

# board drivers and loads
# The monitor pads are analog and not connected in the core, so they take neither.
set board_inputs {}
foreach port [all_inputs] {
  if {![string match mon* [get_name $port]]} {
    lappend board_inputs $port
  }
}
set board_outputs {}
foreach port [all_outputs] {
  if {![string match mon* [get_name $port]]} {
    lappend board_outputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_load 10.0 $board_outputs
set_max_fanout 8 [current_design]

# Board and tester budgets at the pads count from the clock's edge at its own pin.
if {$scan_test} {
  # scan shift and capture
  # The tester drives every input 2 to 16 ns after clk and strobes every
  # output 16 ns before the next edge. scan_en keeps the same timing at the
  # changes into and out of capture.
  set outside [list -clock clk]
  set tester_inputs [get_ports {vid_pclk vid_vs vid_hs vid_de vid_rgb* spi_sclk spi_cs_n spi_mosi scan_en scan_in*}]
  set tester_outputs [get_ports {pnl_data* pnl_valid pnl_row pnl_plane pnl_show led_en* spi_miso irq scan_out*}]
  set_input_delay {*}$outside -max 16.0 $tester_inputs
  set_input_delay {*}$outside -min 2.0 $tester_inputs
  set_output_delay {*}$outside -max 16.0 $tester_outputs
  set_output_delay {*}$outside -min 0.0 $tester_outputs
  # The divider is clocked on the falling edge, so the tester strobes pnl_clk
  # 8 ns before the next rising edge.
  set_output_delay {*}$outside -max 8.0 [get_ports pnl_clk]
  set_output_delay {*}$outside -min 0.0 [get_ports pnl_clk]
} else {
  # video input
  set outside [list -clock vid_pclk]
  set video_ports [get_ports {vid_vs vid_hs vid_de vid_rgb*}]
  set_input_delay {*}$outside -max 18.0 $video_ports
  set_input_delay {*}$outside -min 2.0 $video_ports

  # panel output
  # The clock edges fall in the middle of each transfer, so the default
  # half-period relation to the next pnl_clk edge is the intended check and
  # no multicycle path is set. The panel's 4.5 ns setup and 1.0 ns hold each
  # take the 0.1 ns that the pad list gives the flex for its mismatch to
  # pnl_clk, so that the panel itself sees them.
  set panel_ports [get_ports {pnl_data* pnl_valid pnl_row pnl_plane pnl_show}]
  set_output_delay -clock pnl_clk -max 4.6 $panel_ports
  set_output_delay -clock pnl_clk -max 4.6 -clock_fall -add_delay $panel_ports
  set_output_delay -clock pnl_clk -min -1.1 -add_delay $panel_ports
  set_output_delay -clock pnl_clk -min -1.1 -clock_fall -add_delay $panel_ports

  # pnl_clk is divided on the falling edge of clk, so the pad list's 1% of
  # duty-cycle error on clk moves its edges by 0.11 ns against the data, in
  # either direction. It is added to the uncertainty of the paths that
  # pnl_clk captures.
  set_clock_uncertainty -setup [expr {0.35 + 0.11}] -from [get_clocks clk] -to [get_clocks pnl_clk]
  set_clock_uncertainty -hold [expr {0.05 + 0.11}] -from [get_clocks clk] -to [get_clocks pnl_clk]

  # static outputs
  # Nothing outside samples these with clk, so they only have to settle at
  # the pin within one core cycle.
  set outside [list -clock clk]
  set static_ports [get_ports {led_en* irq scan_out*}]
  set_output_delay {*}$outside -max 0.0 $static_ports
  set_output_delay {*}$outside -min 0.0 $static_ports


  # spi
  # The host launches spi_mosi and spi_cs_n on the falling edge of spi_sclk
  # (mode 0), so they are timed from that edge.
  set outside [list -clock spi_sclk]
  set_input_delay {*}$outside -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
  set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
  set_output_delay {*}$outside -max 45.0 [get_ports spi_miso]
  set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]

  # clock crossings
  # Each bound is one core period, which keeps the bits of a synchronized
  # group within one sample and the words they qualify settled before use.
  # The same bounds take the scan chains' hops between the domains, whose
  # scan data every flop ignores while scan_en is low.

  # pixel FIFO write pointer in Gray code, and the words it qualifies
  set_max_delay -ignore_clock_latency 11.428 -from [get_clocks vid_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks vid_pclk] -to [get_clocks clk]

  # video reset bit into the pixel domain's reset synchronizer
  set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk] -to [get_clocks vid_pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks vid_pclk]

  # spi request toggle through a synchronizer, with address and data held
  set_max_delay -ignore_clock_latency 11.428 -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

  # spi acknowledge toggle through a synchronizer, with read data held, and
  # spi_ready into the clear of the shift logic, which it changes only while
  # spi_cs_n holds that clear
  set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

  # spi_cs_n seen by the core to arm the SPI logic after a reset
  # Its input delay already holds the 40 ns board budget, so the bound is that
  # budget plus one core period into the synchronizer.
  set_max_delay -ignore_clock_latency 51.428 -from [get_ports spi_cs_n] -to [get_clocks clk]
  set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

  # chip reset
  # rst_n is asynchronous. It is released into the core and pixel domains
  # through their reset synchronizers, the SPI shift logic waits for
  # spi_cs_n, and the SPI request, held access and acknowledge synchronizer
  # keep their reset values through the release, since no request can fire
  # before spi_ready and ack stays clear. So it gets one core period to every
  # reset pin and no hold check.
  set_max_delay -ignore_clock_latency 11.428 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
