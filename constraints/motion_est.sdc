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

# scan test: shift with scan_en high, capture with it low, both at 25 MHz
set scan_test [expr {$mode in {shift capture}}]

# core clock
if {$scan_test} {
  set period 40.0
} else {
  set period 11.428
}
create_clock -name clk -period $period [get_ports clk]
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

# mode constants
# The BIST enable is a register, so BIST paths are timed in every mode and
# bist takes the functional constants. In scan test, test_mode holds every
# clock gate open through its test enable (test_mode or scan_en).
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  # chains shift with the reset released, as the chip's tester holds rst_n high
  set_case_analysis 1 [get_ports rst_n]
} elseif {$mode eq "capture"} {
  # scan_en is left free in capture and timed from the port, as at the top,
  # where the tester changes it after the last shift edge and the capture edge
  set_case_analysis 1 [get_ports test_mode]
  # the chip's tester holds rst_n high through capture as through shift
  set_case_analysis 1 [get_ports rst_n]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan flops ignore their scan data while scan_en is low
  set_case_analysis 0 [get_ports scan_in*]
}

# drivers and loads at the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# partition ports
# Both sides register at the boundary, so the top keeps 60% of the period
# for its flop, wire and repeaters, and the partition gets the rest.
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]
set inputs [get_ports {rst_n pix_* frame_accept cfg_* bist_start}]
if {$scan_test} {
  set inputs [get_ports {pix_* frame_accept cfg_* bist_start scan_en scan_in*}]
}
set outputs [get_ports {vec_* prev_valid bist_done bist_fail* scan_out*}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# scan test ports
# scan_en comes from the tester's pad rather than a top register, and in
# capture it runs through each chain's end gate to scan_out, which feeds the
# next chain element at the top. That path crosses the partition between two
# top shares, so scan_en keeps the tester's 16 ns with the top's pad and tree
# (45%), and scan_out the top's hop to the next chain element (30%).
if {$scan_test} {
  set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports scan_en]
  set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_out*]
}
