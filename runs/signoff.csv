name,figure,value
lbp_tracker,bench_update_cycles,1883
lbp_tracker,cell_area_um2,948249
lbp_tracker,core_area_um2,3.03722e+06
lbp_tracker,die_area_um2,3.06709e+06
lbp_tracker,excepted_endpoints,948
lbp_tracker,exceptions,12
lbp_tracker,hold_slack_ns,0.015155
lbp_tracker,max_delays_ns,27.407
lbp_tracker,period_ns,7.407
lbp_tracker,power_mw,57.4499
lbp_tracker,setup_slack_ns,0.405071
lbp_tracker,synth_cells,42155
lbp_tracker,timed_endpoints,38926
lbp_tracker,wire_length_um,2.76239e+06
