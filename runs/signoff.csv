name,figure,value
bokaro_ina,bench_burst_cycles,1153
bokaro_ina,bench_mixed_backlog_words,517
bokaro_ina,bench_stalled_burst_cycles,1153
bokaro_ina,bench_stalled_mixed_backlog_words,517
bokaro_ina,cell_area_um2,1.5926e+06
bokaro_ina,core_area_um2,3.38117e+06
bokaro_ina,die_area_um2,3.46298e+06
bokaro_ina,excepted_endpoints,1914
bokaro_ina,exceptions,6
bokaro_ina,hold_slack_ns,0.021565
bokaro_ina,max_delays_ns,48.51
bokaro_ina,period_ns,8.51
bokaro_ina,power_mw,108.958
bokaro_ina,setup_slack_ns,0.210032
bokaro_ina,synth_cells,165455
bokaro_ina,timed_endpoints,42678
bokaro_ina,wire_length_um,4.43236e+06
