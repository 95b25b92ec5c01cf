name,figure,value
todorokite_trs,bench_drain_cycles,8
todorokite_trs,bench_warp_accept_cycles,16
todorokite_trs,cell_area_um2,8182.56
todorokite_trs,core_area_um2,16913.7
todorokite_trs,die_area_um2,18347.5
todorokite_trs,excepted_endpoints,20332
todorokite_trs,exceptions,9
todorokite_trs,hold_slack_ns,0.000813
todorokite_trs,max_delays_ns,5.909
todorokite_trs,period_ns,0.909
todorokite_trs,power_mw,54.7885
todorokite_trs,setup_slack_ns,0.018969
todorokite_trs,synth_cells,47743
todorokite_trs,timed_endpoints,51946
todorokite_trs,wire_length_um,381626
todorokite_trs_eco,bench_drain_cycles,8
todorokite_trs_eco,bench_warp_accept_cycles,16
todorokite_trs_eco,cell_area_um2,8226.12
todorokite_trs_eco,core_area_um2,16913.7
todorokite_trs_eco,die_area_um2,18347.5
todorokite_trs_eco,excepted_endpoints,20336
todorokite_trs_eco,exceptions,9
todorokite_trs_eco,hold_slack_ns,0.006531
todorokite_trs_eco,max_delays_ns,5.909
todorokite_trs_eco,period_ns,0.909
todorokite_trs_eco,power_mw,54.822
todorokite_trs_eco,setup_slack_ns,0.019365
todorokite_trs_eco,synth_cells,47681
todorokite_trs_eco,timed_endpoints,51958
todorokite_trs_eco,wire_length_um,382211
