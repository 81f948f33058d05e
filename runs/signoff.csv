name,figure,value
crsic,bench_full_end_ns,22513
crsic,bench_full_start_ns,6456
crsic,bench_idle_end_ns,26372
crsic,bench_idle_start_ns,22608
crsic,bench_latency_cycles,1898
crsic,bench_throughput_cycles_per_symbol,1896
crsic,cell_area_um2,9363.95
crsic,core_area_um2,38026
crsic,die_area_um2,38890.6
crsic,excepted_endpoints,676
crsic,exceptions,23
crsic,hold_slack_ns,0.006238
crsic,max_delays_ns,2.941
crsic,period_ns,0.941
crsic,power_mw,47.0915
crsic,setup_slack_ns,0.005883
crsic,synth_cells,53879
crsic,timed_endpoints,50659
crsic,wire_length_um,407705
