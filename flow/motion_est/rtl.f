rtl/joplin_pkg.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/mbist.sv
rtl/motion_est_project.sv
rtl/motion_est_search.sv
rtl/motion_est_median.sv
rtl/motion_est_control.sv
rtl/motion_est.sv
