name,figure,value
todorokite_trs,bench_drain_cycles,8
todorokite_trs,bench_warp_accept_cycles,16
todorokite_trs,cell_area_um2,8182.56
todorokite_trs,core_area_um2,16913.7
todorokite_trs,die_area_um2,18347.5
todorokite_trs,excepted_endpoints,526
todorokite_trs,exceptions,9
todorokite_trs,hold_slack_ns,0.000813
todorokite_trs,max_delays_ns,5.909
todorokite_trs,period_ns,0.909
todorokite_trs,power_mw,54.7885
todorokite_trs,setup_slack_ns,0.018969
todorokite_trs,synth_cells,47743
todorokite_trs,timed_endpoints,51946
todorokite_trs,wire_length_um,381626
