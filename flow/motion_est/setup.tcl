set top motion_est
set partitions {}
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set pad_ring 0
set partition_macro_masters {}

# synthesis
set clock_port clk
set clock_period_ns 11.428
set sdc_file constraints/motion_est.sdc
set scan_out_ports {scan_out*}
set analog_ports {}

# floorplan: the outline is fixed at RTL freeze (commit 4d41ed4), where it was
# sized from 52% utilization at an aspect of 1.2
set die_width 1129.44
set die_height 1357.02
set core_x 10.08
set core_y 11.34
set core_width 1109.28
set core_height 1334.34
set utilization_target 0.52
# tie cells, the clock tree, test-enable buffers and repair add 22% to the
# cells after scan (run r1, 21.6% measured)
set physical_growth 1.22
set utilization_ceiling 0.60
set macro_halo 20.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_sides {north west}
set supply_pin_layer TopMetal1
# The partition's layout fills these layers up to 1 um from its edge
# (flow/gds.mk), beyond its rows, so its abstract obstructs them over the
# whole outline. The cover that write_abstract_lef draws ends at the
# database's shapes, 10.08 um short of the east edge.
set abstract_cover_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5

# placement
# output registers placed beside their pads
set registers_beside_pads {}
set place_density 0.60
set place_routability_driven 1
set setup_uncertainty_ns 0.35
set derate_early 0.95
set derate_late 1.05
set repair_design_options {}

# routing
# macro inputs on nets longer than this get a diode at global route (0: none)
set macro_diode_length 0
set repair_after_antennas 0
set grt_repair_design_options {}
set route_hold_margin 0.05
set drt_end_iterations 64
