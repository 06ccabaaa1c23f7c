# tree settings, read by the clock stage
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8.
set cts_main_clock clk
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_macro_cluster_diameter 100

# every clock net from the constraints
set cts_clock_nets {}
set cts_skip_nets {}
set cts_held_pins {}
set cts_hold_margin 0.03
set cts_far_distance 0
set cts_far_skip_nets {}
set panel_ports {}

# branches hung on the tree by hand
set cts_hang_buffer sg13g2_buf_8
set cts_hang_spacing 250
set cts_stage_delay 0.2
set cts_hang_tolerance 0.1
set cts_pad_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_2 0.1}

# largest spread of clock arrivals within one clock, for the clock report
set clock_skew_limit_ns 0.5
