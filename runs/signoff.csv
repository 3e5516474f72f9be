name,figure,value
pam,bench_edge_flag_pct,18
pam,bench_lanes,3
pam,bench_search_cycles,3632
pam,bench_tile_cycles,3592
pam,cell_area_um2,1.19923e+06
pam,core_area_um2,3.14136e+06
pam,die_area_um2,3.22101e+06
pam,excepted_endpoints,1572
pam,exceptions,15
pam,hold_slack_ns,0.072496
pam,max_delays_ns,51
pam,multicycles,3
pam,period_ns,7
pam,power_mw,40.054
pam,setup_slack_ns,0.435679
pam,synth_cells,49156
pam,tile_cycles_headroom,208
pam,timed_endpoints,42623
pam,wire_length_um,3.98888e+06
pam_eco,bench_edge_flag_pct,18
pam_eco,bench_lanes,3
pam_eco,bench_search_cycles,3632
pam_eco,bench_tile_cycles,3592
pam_eco,cell_area_um2,1.11033e+06
pam_eco,core_area_um2,3.14136e+06
pam_eco,die_area_um2,3.22101e+06
pam_eco,excepted_endpoints,1546
pam_eco,exceptions,12
pam_eco,hold_slack_ns,0.09715
pam_eco,max_delays_ns,47
pam_eco,multicycles,3
pam_eco,period_ns,7
pam_eco,power_mw,52.7267
pam_eco,setup_slack_ns,0.582868
pam_eco,synth_cells,49035
pam_eco,tile_cycles_headroom,208
pam_eco,timed_endpoints,42437
pam_eco,wire_length_um,3.93078e+06
