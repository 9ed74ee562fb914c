name,figure,value
bokaro_ina,bench_burst_cycles,1152
bokaro_ina,bench_mixed_backlog_words,517
bokaro_ina,bench_stalled_burst_cycles,1152
bokaro_ina,bench_stalled_mixed_backlog_words,517
