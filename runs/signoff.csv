name,figure,value
ftm,bench_feature_interval_cycles,1262
ftm,bench_latency_cycles,1307
ftm,bench_rows,4
ftm,cell_area_um2,21337
ftm,core_area_um2,57009.1
ftm,die_area_um2,59120.5
ftm,excepted_endpoints,0
ftm,exceptions,1
ftm,hold_slack_ns,0.008024
ftm,interval_times_rows,5048
ftm,latency_over_sweep,47
ftm,period_ns,0.943
ftm,power_mw,84.6284
ftm,setup_slack_ns,0.022323
ftm,synth_cells,117370
ftm,timed_endpoints,128605
ftm,wire_length_um,1.31627e+06
