name,figure,value
hammerhead,bench_lost_samples,0
hammerhead,bench_settle_latency_cycles,3
hammerhead,bench_write_latency_cycles,100
hammerhead,cell_area_um2,1.28218e+06
hammerhead,core_area_um2,6.17011e+06
hammerhead,die_area_um2,1.01442e+07
hammerhead,excepted_endpoints,8646
hammerhead,exceptions,29
hammerhead,hold_slack_ns,0.042046
hammerhead,max_delays_ns,48.416
hammerhead,period_ns,9.708
hammerhead,power_mw,23.6928
hammerhead,setup_slack_ns,0.018662
hammerhead,synth_cells,105086
hammerhead,timed_endpoints,48148
hammerhead,wire_length_um,5.98446e+06
