# tree settings, read by the clock stage
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# macros lie far apart, so each gets its own leaf buffer
set cts_macro_cluster_diameter 100

# every clock net from the constraints
set cts_clock_nets {}
set cts_skip_nets {}
set cts_hold_margin 0.03
set panel_ports {}
