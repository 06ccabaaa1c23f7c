name,figure,value
joplin_fsc,bench_plane_load_cycles,1438
joplin_fsc,bench_row_latency_cycles,0
joplin_fsc,cell_area_um2,760948
joplin_fsc,core_area_um2,1.20937e+07
joplin_fsc,die_area_um2,1.75393e+07
joplin_fsc,excepted_endpoints,1296
joplin_fsc,exceptions,20
joplin_fsc,hold_slack_ns,0.081094
joplin_fsc,max_delays_ns,62.856
joplin_fsc,period_ns,11.428
joplin_fsc,power_mw,53.9252
joplin_fsc,setup_slack_ns,0.1505
joplin_fsc,synth_cells,16549
joplin_fsc,timed_endpoints,69821
joplin_fsc,wire_length_um,2.96168e+06
motion_est,bench_plane_load_cycles,1438
motion_est,bench_row_latency_cycles,0
motion_est,cell_area_um2,455670
motion_est,core_area_um2,1.48016e+06
motion_est,die_area_um2,1.53267e+06
motion_est,excepted_endpoints,0
motion_est,exceptions,8
motion_est,hold_slack_ns,0.047215
motion_est,period_ns,11.428
motion_est,power_mw,10.7452
motion_est,setup_slack_ns,1.46924
motion_est,synth_cells,11072
motion_est,timed_endpoints,45195
motion_est,wire_length_um,932123
