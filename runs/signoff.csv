name,figure,value
crsic,bench_full_end_ns,22513
crsic,bench_full_start_ns,6456
crsic,bench_idle_end_ns,26372
crsic,bench_idle_start_ns,22608
crsic,bench_latency_cycles,1898
crsic,bench_throughput_cycles_per_symbol,1896
crsic,cell_area_um2,9307.51
crsic,core_area_um2,38026
crsic,die_area_um2,38890.6
crsic,excepted_endpoints,678
crsic,exceptions,23
crsic,hold_slack_ns,0.00561
crsic,max_delays_ns,2.941
crsic,period_ns,0.941
crsic,power_mw,46.6991
crsic,setup_slack_ns,0.005098
crsic,synth_cells,53016
crsic,timed_endpoints,50669
crsic,wire_length_um,400877
