name,figure,value
psync,bench_search_cycles,54341
psync,bench_search_passes,8
psync,cell_area_um2,1.1576e+06
psync,core_area_um2,6.48385e+06
psync,die_area_um2,6.53463e+06
psync,excepted_endpoints,17948
psync,exceptions,9
psync,hold_slack_ns,0.086801
psync,max_delays_ns,8.333
psync,period_ns,8.333
psync,power_mw,87.4791
psync,search_cycles_six_passes,40755.8
psync,setup_slack_ns,0.133933
psync,synth_cells,53710
psync,timed_endpoints,65062
psync,wire_length_um,5.50932e+06
psync_b0,bench_search_cycles,54341
psync_b0,bench_search_passes,8
psync_b0,cell_area_um2,1.1576e+06
psync_b0,core_area_um2,6.48385e+06
psync_b0,die_area_um2,6.53463e+06
psync_b0,excepted_endpoints,17948
psync_b0,exceptions,9
psync_b0,hold_slack_ns,0.086801
psync_b0,max_delays_ns,8.333
psync_b0,period_ns,8.333
psync_b0,power_mw,87.4825
psync_b0,search_cycles_six_passes,40755.8
psync_b0,setup_slack_ns,0.133884
psync_b0,synth_cells,53642
psync_b0,timed_endpoints,65062
psync_b0,wire_length_um,5.51755e+06
psync_c0,bench_search_cycles,54341
psync_c0,bench_search_passes,8
psync_c0,c0_aspect_ratio,3.814
psync_c0,c0_die_area_um2,5.30486e+06
psync_c0,cell_area_um2,1.14507e+06
psync_c0,core_area_um2,5.2596e+06
psync_c0,die_area_um2,5.30486e+06
psync_c0,excepted_endpoints,17948
psync_c0,exceptions,9
psync_c0,hold_slack_ns,0.075073
psync_c0,max_delays_ns,8.333
psync_c0,period_ns,8.333
psync_c0,power_mw,88.2248
psync_c0,search_cycles_six_passes,40755.8
psync_c0,setup_slack_ns,0.307997
psync_c0,synth_cells,53642
psync_c0,timed_endpoints,65032
psync_c0,wire_length_um,5.37166e+06
psync_d0,bench_search_cycles,54341
psync_d0,bench_search_passes,8
psync_d0,cell_area_um2,1.14176e+06
psync_d0,core_area_um2,5.2596e+06
psync_d0,d0_aspect_ratio,3.814
psync_d0,d0_die_area_um2,5.30486e+06
psync_d0,die_area_um2,5.30486e+06
psync_d0,excepted_endpoints,17948
psync_d0,exceptions,9
psync_d0,hold_slack_ns,0.06457
psync_d0,max_delays_ns,7.692
psync_d0,period_ns,7.692
psync_d0,power_mw,94.0993
psync_d0,search_cycles_six_passes,40755.8
psync_d0,setup_slack_ns,0.081397
psync_d0,synth_cells,53716
psync_d0,timed_endpoints,65032
psync_d0,wire_length_um,5.37434e+06
psync_e0,bench_search_cycles,54341
psync_e0,bench_search_passes,8
psync_e0,c0_aspect_ratio,3.814
psync_e0,c0_die_area_um2,5.30486e+06
psync_e0,cell_area_um2,1.15285e+06
psync_e0,core_area_um2,5.2596e+06
psync_e0,die_area_um2,5.30486e+06
psync_e0,e0_power_mw,52.6467
psync_e0,excepted_endpoints,17948
psync_e0,exceptions,9
psync_e0,hold_slack_ns,0.088678
psync_e0,max_delays_ns,8.333
psync_e0,period_ns,8.333
psync_e0,power_mw,52.6467
psync_e0,search_cycles_six_passes,40755.8
psync_e0,setup_slack_ns,0.157234
psync_e0,synth_cells,53704
psync_e0,timed_endpoints,65314
psync_e0,wire_length_um,5.34294e+06
psync_f0,bench_search_cycles,54341
psync_f0,bench_search_passes,8
psync_f0,c0_aspect_ratio,3.814
psync_f0,c0_die_area_um2,5.30486e+06
psync_f0,cell_area_um2,1.04745e+06
psync_f0,core_area_um2,5.2596e+06
psync_f0,die_area_um2,5.30486e+06
psync_f0,e0_power_mw,52.1379
psync_f0,excepted_endpoints,15604
psync_f0,exceptions,9
psync_f0,hold_slack_ns,0.046454
psync_f0,max_delays_ns,8.333
psync_f0,period_ns,8.333
psync_f0,power_mw,52.1379
psync_f0,search_cycles_six_passes,40755.8
psync_f0,setup_slack_ns,0.512374
psync_f0,synth_cells,51718
psync_f0,timed_endpoints,56018
psync_f0,wire_length_um,5.56232e+06
psync_g0,bench_search_cycles,54341
psync_g0,bench_search_passes,8
psync_g0,c0_aspect_ratio,3.814
psync_g0,c0_die_area_um2,5.30486e+06
psync_g0,cell_area_um2,1.04745e+06
psync_g0,core_area_um2,5.2596e+06
psync_g0,die_area_um2,5.30486e+06
psync_g0,e0_power_mw,52.2068
psync_g0,excepted_endpoints,15604
psync_g0,exceptions,9
psync_g0,hold_slack_ns,0.04457
psync_g0,max_delays_ns,8.333
psync_g0,period_ns,8.333
psync_g0,power_mw,52.2068
psync_g0,search_cycles_six_passes,40755.8
psync_g0,setup_slack_ns,0.512807
psync_g0,synth_cells,51905
psync_g0,timed_endpoints,56018
psync_g0,wire_length_um,5.58244e+06
