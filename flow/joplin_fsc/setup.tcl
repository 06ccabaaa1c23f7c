set top joplin_fsc
set partitions {motion_est}
set macro_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist}
set pad_ring 1

# the partition's macros, for reading its rtl with the partition as a black box
set partition_macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}

# synthesis
set clock_port clk
set clock_period_ns 11.428
set sdc_file constraints/joplin_fsc.sdc
set scan_out_ports {scan_out*}
set analog_ports {mon[0] mon[1]}

# floorplan: the outline is fixed at RTL freeze (commit 4d41ed4), where it was
# sized from 52% utilization with tie cells, the clock tree, test-enable
# buffers and repair adding 24% to the cells after scan (run r1, 23.7%
# measured). Die, core and their origins are the frozen numbers, so that the
# pad positions and the keep-out no longer follow the netlist.
set die_side 4188.0
set core_x 355.2
set core_y 355.32
set core_width 3477.6
set core_height 3477.6
set physical_growth 1.24
set utilization_target 0.52
set utilization_ceiling 0.60
set seal_ring 70.0
set bond_pad 70.0
set pad_depth 180.0
set keepout_size 350.0

# frame store: two columns and four rows in the west half, two channels
set macro_halo 20.0
set macro_edge 20.0
# The north pads run west over the frame store, so the macros stand 60 um
# below the core's top edge and leave rows for the panel output registers
# beside those pads.
set macro_edge_north 60.0
set macro_column_gap 40.0
set channel_height 200.0
set back_gap 20.0

# Frame macro m = {band, bank} is found by its wrapper's generate index in the
# hierarchical instance name. Adjust this pattern if the frame store renames it.
set frame_macro_pattern {g_macro\\?\[(\d+)\\?\]}

# motion estimator partition in the south of the east region
set partition_gap_west 200.0
set partition_gap_south 150.0

# pads, named by their port or by supply (VDD, VSS, IOVDD, IOVSS), each row
# in the order of the pad numbers, which run clockwise round the die
set pad_pitch 82.0
set south_pad_pitch 81.0
set video_pads {
  vid_rgb[0] vid_rgb[1] vid_rgb[2] vid_rgb[3] vid_rgb[4] vid_rgb[5] vid_rgb[6] vid_rgb[7]
  vid_hs vid_pclk vid_vs vid_de
  vid_rgb[8] vid_rgb[9] vid_rgb[10] vid_rgb[11] vid_rgb[12] vid_rgb[13] vid_rgb[14] vid_rgb[15]
}
set west_supply_pads {VDD VSS}
set west_supply_fractions {0.03 0.85}
set panel_pads {
  led_en[2] led_en[1] led_en[0] pnl_show pnl_plane IOVDD IOVSS pnl_row pnl_valid
  pnl_data[31] pnl_data[30] pnl_data[29] pnl_data[28] pnl_data[27] pnl_data[26] pnl_data[25] pnl_data[24]
  IOVDD IOVSS
  pnl_data[23] pnl_data[22] pnl_data[21] pnl_data[20] pnl_data[19] pnl_data[18] pnl_data[17] pnl_data[16]
  pnl_clk
  pnl_data[15] pnl_data[14] IOVDD IOVSS
  pnl_data[13] pnl_data[12] pnl_data[11] pnl_data[10] pnl_data[9] pnl_data[8]
  pnl_data[7] pnl_data[6] pnl_data[5] pnl_data[4] IOVDD IOVSS
  pnl_data[3] pnl_data[2] pnl_data[1] pnl_data[0]
}
set north_panel_pads 23
# The wire from pad n01 to lead 100 would leave its pad at 44 degrees with the
# north row at the minimum pitch, so the row is spread to keep it within 42.
set north_pad_pitch 89.0
set monitor_pads {mon[1] mon[0]}
set south_pads {
  spi_sclk spi_cs_n spi_mosi spi_miso irq VDD VSS clk rst_n VSS VDD test_mode
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5

# placement
# output registers placed beside their pads
set registers_beside_pads {pnl_data* pnl_valid pnl_row pnl_plane pnl_show pnl_clk led_en*}
set place_density 0.60
# The routability loop's estimate stayed at 1.08 through 25 rounds at this
# core (pass 0, ten minutes), while global route used 6% with no overflow
# (run r1), so the chip is placed for timing alone.
set place_routability_driven 0
set setup_uncertainty_ns 0.35
set derate_early 0.95
set derate_late 1.05

# Long top-level wires between the frame SRAMs and the partition extract at
# about twice the placement estimate (run f1), so the chip buffers every wire
# over 600 um and repairs with margins on slew and capacitance.
set repair_design_options {-max_wire_length 600 -slew_margin 20 -cap_margin 25}

# routing
# macro inputs on nets longer than this get a diode at global route (0: none)
set macro_diode_length 150
# Diodes count as fanout at sign-off, so nets are repaired again once the
# antenna diodes are in.
set repair_after_antennas 1
set grt_repair_design_options {-slew_margin 20 -cap_margin 50}
set route_hold_margin 0.05
set drt_end_iterations 64
