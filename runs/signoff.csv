name,figure,value
ftm,bench_feature_interval_cycles,1262
ftm,bench_latency_cycles,1307
ftm,bench_rows,4
ftm,cell_area_um2,20192.6
ftm,core_area_um2,57070.2
ftm,die_area_um2,59182.6
ftm,excepted_endpoints,0
ftm,exceptions,1
ftm,hold_slack_ns,0.008039
ftm,interval_times_rows,5048
ftm,latency_over_sweep,47
ftm,period_ns,0.943
ftm,power_mw,48.8092
ftm,setup_slack_ns,0.044953
ftm,synth_cells,117508
ftm,timed_endpoints,129025
ftm,wire_length_um,1.29086e+06
