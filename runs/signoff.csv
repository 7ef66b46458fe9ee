name,figure,value
psync,bench_search_cycles,54341
psync,bench_search_passes,8
psync,cell_area_um2,1.15461e+06
psync,core_area_um2,6.48385e+06
psync,die_area_um2,6.53463e+06
psync,excepted_endpoints,17956
psync,exceptions,9
psync,hold_slack_ns,0.081107
psync,max_delays_ns,8.333
psync,period_ns,8.333
psync,power_mw,87.3998
psync,search_cycles_six_passes,40755.8
psync,setup_slack_ns,0.314608
psync,synth_cells,53748
psync,timed_endpoints,65093
psync,wire_length_um,5.53265e+06
psync_b0,bench_search_cycles,54341
psync_b0,bench_search_passes,8
psync_b0,cell_area_um2,1.15461e+06
psync_b0,core_area_um2,6.48385e+06
psync_b0,die_area_um2,6.53463e+06
psync_b0,excepted_endpoints,17956
psync_b0,exceptions,9
psync_b0,hold_slack_ns,0.081107
psync_b0,max_delays_ns,8.333
psync_b0,period_ns,8.333
psync_b0,power_mw,87.4055
psync_b0,search_cycles_six_passes,40755.8
psync_b0,setup_slack_ns,0.342709
psync_b0,synth_cells,53691
psync_b0,timed_endpoints,65093
psync_b0,wire_length_um,5.54174e+06
psync_c0,bench_search_cycles,54341
psync_c0,bench_search_passes,8
psync_c0,c0_aspect_ratio,3.814
psync_c0,c0_die_area_um2,5.30486e+06
psync_c0,cell_area_um2,1.14765e+06
psync_c0,core_area_um2,5.2596e+06
psync_c0,die_area_um2,5.30486e+06
psync_c0,excepted_endpoints,17956
psync_c0,exceptions,9
psync_c0,hold_slack_ns,0.064463
psync_c0,max_delays_ns,8.333
psync_c0,period_ns,8.333
psync_c0,power_mw,86.985
psync_c0,search_cycles_six_passes,40755.8
psync_c0,setup_slack_ns,0.388659
psync_c0,synth_cells,53691
psync_c0,timed_endpoints,65060
psync_c0,wire_length_um,5.25657e+06
psync_d0,bench_search_cycles,54341
psync_d0,bench_search_passes,8
psync_d0,cell_area_um2,1.14452e+06
psync_d0,core_area_um2,5.2596e+06
psync_d0,d0_aspect_ratio,3.814
psync_d0,d0_die_area_um2,5.30486e+06
psync_d0,die_area_um2,5.30486e+06
psync_d0,excepted_endpoints,17956
psync_d0,exceptions,9
psync_d0,hold_slack_ns,0.084807
psync_d0,max_delays_ns,7.692
psync_d0,period_ns,7.692
psync_d0,power_mw,94.9371
psync_d0,search_cycles_six_passes,40755.8
psync_d0,setup_slack_ns,0.151574
psync_d0,synth_cells,53672
psync_d0,timed_endpoints,65060
psync_d0,wire_length_um,5.39905e+06
psync_e0,bench_search_cycles,54341
psync_e0,bench_search_passes,8
psync_e0,c0_aspect_ratio,3.814
psync_e0,c0_die_area_um2,5.30486e+06
psync_e0,cell_area_um2,1.14841e+06
psync_e0,core_area_um2,5.2596e+06
psync_e0,die_area_um2,5.30486e+06
psync_e0,e0_power_mw,51.8967
psync_e0,excepted_endpoints,17956
psync_e0,exceptions,9
psync_e0,hold_slack_ns,0.056216
psync_e0,max_delays_ns,8.333
psync_e0,period_ns,8.333
psync_e0,power_mw,51.8967
psync_e0,search_cycles_six_passes,40755.8
psync_e0,setup_slack_ns,0.239237
psync_e0,synth_cells,53672
psync_e0,timed_endpoints,65309
psync_e0,wire_length_um,5.4384e+06
psync_f0,bench_search_cycles,54341
psync_f0,bench_search_passes,8
psync_f0,c0_aspect_ratio,3.814
psync_f0,c0_die_area_um2,5.30486e+06
psync_f0,cell_area_um2,1.0552e+06
psync_f0,core_area_um2,5.2596e+06
psync_f0,die_area_um2,5.30486e+06
psync_f0,e0_power_mw,52.4359
psync_f0,excepted_endpoints,15612
psync_f0,exceptions,9
psync_f0,hold_slack_ns,0.068702
psync_f0,max_delays_ns,8.333
psync_f0,period_ns,8.333
psync_f0,power_mw,52.4359
psync_f0,search_cycles_six_passes,40755.8
psync_f0,setup_slack_ns,0.52144
psync_f0,synth_cells,51876
psync_f0,timed_endpoints,56013
psync_f0,wire_length_um,5.57107e+06
psync_g0,bench_search_cycles,54341
psync_g0,bench_search_passes,8
psync_g0,c0_aspect_ratio,3.814
psync_g0,c0_die_area_um2,5.30486e+06
psync_g0,cell_area_um2,1.0552e+06
psync_g0,core_area_um2,5.2596e+06
psync_g0,die_area_um2,5.30486e+06
psync_g0,e0_power_mw,52.5131
psync_g0,excepted_endpoints,15612
psync_g0,exceptions,9
psync_g0,hold_slack_ns,0.068875
psync_g0,max_delays_ns,8.333
psync_g0,period_ns,8.333
psync_g0,power_mw,52.5131
psync_g0,search_cycles_six_passes,40755.8
psync_g0,setup_slack_ns,0.520774
psync_g0,synth_cells,51946
psync_g0,timed_endpoints,56013
psync_g0,wire_length_um,5.59102e+06
