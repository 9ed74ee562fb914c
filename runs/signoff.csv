name,figure,value
bokaro_ina,bench_burst_cycles,1153
bokaro_ina,bench_mixed_backlog_words,517
bokaro_ina,bench_stalled_burst_cycles,1153
bokaro_ina,bench_stalled_mixed_backlog_words,517
bokaro_ina,cell_area_um2,1.52106e+06
bokaro_ina,core_area_um2,3.24669e+06
bokaro_ina,die_area_um2,3.32687e+06
bokaro_ina,excepted_endpoints,1986
bokaro_ina,exceptions,6
bokaro_ina,hold_slack_ns,0.028752
bokaro_ina,max_delays_ns,48.51
bokaro_ina,period_ns,8.51
bokaro_ina,power_mw,104.213
bokaro_ina,setup_slack_ns,0.334781
bokaro_ina,synth_cells,151003
bokaro_ina,timed_endpoints,41995
bokaro_ina,wire_length_um,4.0515e+06
