rtl/joplin_pkg.sv
rtl/pad_in.sv
rtl/pad_out.sv
rtl/pad_analog.sv
rtl/pad_vdd.sv
rtl/pad_vss.sv
rtl/pad_iovdd.sv
rtl/pad_iovss.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_inv.sv
rtl/clock_delay.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/sram_2048x64.sv
rtl/sram_512x64.sv
rtl/mbist.sv
rtl/spi_regs.sv
rtl/video_in.sv
rtl/sequencer.sv
rtl/corner_turn.sv
rtl/frame_store.sv
rtl/vector_table.sv
rtl/span_scheduler.sv
rtl/gather_aligner.sv
rtl/gather.sv
rtl/panel_port.sv
rtl/motion_est_project.sv
rtl/motion_est_search.sv
rtl/motion_est_median.sv
rtl/motion_est_control.sv
rtl/motion_est.sv
rtl/joplin_core.sv
rtl/joplin_fsc.sv
