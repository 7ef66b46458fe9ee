name,figure,value
psync,bench_search_cycles,54341
psync,bench_search_passes,8
psync,cell_area_um2,1.15948e+06
psync,core_area_um2,6.48385e+06
psync,die_area_um2,6.53463e+06
psync,excepted_endpoints,17948
psync,exceptions,10
psync,hold_slack_ns,0.072293
psync,max_delays_ns,8.333
psync,period_ns,8.333
psync,power_mw,86.8217
psync,search_cycles_six_passes,40755.8
psync,setup_slack_ns,0.218054
psync,synth_cells,53710
psync,timed_endpoints,56106
psync,wire_length_um,5.50949e+06
