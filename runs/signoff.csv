name,figure,value
hammerhead,bench_lost_samples,0
hammerhead,bench_settle_latency_cycles,3
hammerhead,bench_write_latency_cycles,100
hammerhead,cell_area_um2,1.28588e+06
hammerhead,core_area_um2,6.17249e+06
hammerhead,die_area_um2,1.01506e+07
hammerhead,excepted_endpoints,8663
hammerhead,exceptions,28
hammerhead,hold_slack_ns,0.075403
hammerhead,max_delays_ns,48.416
hammerhead,period_ns,9.708
hammerhead,power_mw,51.0795
hammerhead,setup_slack_ns,0.014801
hammerhead,synth_cells,106169
hammerhead,timed_endpoints,48036
hammerhead,wire_length_um,6.0886e+06
