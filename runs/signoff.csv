name,figure,value
lbp_tracker,bench_update_cycles,1883
lbp_tracker,cell_area_um2,897453
lbp_tracker,core_area_um2,3.03722e+06
lbp_tracker,die_area_um2,3.06709e+06
lbp_tracker,excepted_endpoints,948
lbp_tracker,exceptions,12
lbp_tracker,hold_slack_ns,0.024084
lbp_tracker,max_delays_ns,27.407
lbp_tracker,period_ns,7.407
lbp_tracker,power_mw,57.0168
lbp_tracker,setup_slack_ns,0.007248
lbp_tracker,synth_cells,42155
lbp_tracker,timed_endpoints,38926
lbp_tracker,wire_length_um,2.92834e+06
lbp_tracker_eco,bench_update_cycles,1883
lbp_tracker_eco,cell_area_um2,911718
lbp_tracker_eco,core_area_um2,3.03722e+06
lbp_tracker_eco,die_area_um2,3.06709e+06
lbp_tracker_eco,excepted_endpoints,948
lbp_tracker_eco,exceptions,12
lbp_tracker_eco,hold_slack_ns,-0.040903
lbp_tracker_eco,max_delays_ns,27.407
lbp_tracker_eco,period_ns,7.407
lbp_tracker_eco,power_mw,57.8705
lbp_tracker_eco,setup_slack_ns,-0.090941
lbp_tracker_eco,synth_cells,42155
lbp_tracker_eco,timed_endpoints,38926
lbp_tracker_eco,wire_length_um,2.95521e+06
