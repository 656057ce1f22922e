name,figure,value
book,bench_tick_interval_cycles,256
book,bench_tick_latency_cycles,280
book,cell_area_um2,6529.46
book,core_area_um2,175262
book,die_area_um2,175762
book,excepted_endpoints,288
book,exceptions,8
book,hold_slack_ns,0.006136
book,max_delays_ns,0.94
book,period_ns,0.94
book,power_mw,213.152
book,setup_slack_ns,0.046708
book,synth_cells,33627
book,timed_endpoints,37693
book,wire_length_um,734931
book_1150,bench_tick_interval_cycles,256
book_1150,bench_tick_latency_cycles,280
book_1150,cell_area_um2,6771.83
book_1150,core_area_um2,175262
book_1150,die_area_um2,175762
book_1150,excepted_endpoints,288
book_1150,exceptions,8
book_1150,hold_slack_ns,0.008945
book_1150,max_delays_ns,0.87
book_1150,period_ns,0.87
book_1150,power_mw,225.344
book_1150,setup_slack_ns,0.016714
book_1150,synth_cells,33911
book_1150,timed_endpoints,37725
book_1150,wire_length_um,738687
book_1150_eco,bench_tick_interval_cycles,256
book_1150_eco,bench_tick_latency_cycles,280
book_1150_eco,cell_area_um2,6771.83
book_1150_eco,core_area_um2,175262
book_1150_eco,die_area_um2,175762
book_1150_eco,excepted_endpoints,288
book_1150_eco,exceptions,8
book_1150_eco,hold_slack_ns,0.008945
book_1150_eco,max_delays_ns,0.87
book_1150_eco,period_ns,0.87
book_1150_eco,power_mw,225.231
book_1150_eco,setup_slack_ns,0.01964
book_1150_eco,synth_cells,34094
book_1150_eco,timed_endpoints,37725
book_1150_eco,wire_length_um,738910
book_1150_repair,bench_tick_interval_cycles,256
book_1150_repair,bench_tick_latency_cycles,280
book_1150_repair,cell_area_um2,6849.77
book_1150_repair,core_area_um2,175262
book_1150_repair,die_area_um2,175762
book_1150_repair,excepted_endpoints,348
book_1150_repair,exceptions,8
book_1150_repair,hold_slack_ns,0.006065
book_1150_repair,max_delays_ns,0.87
book_1150_repair,period_ns,0.87
book_1150_repair,power_mw,225.175
book_1150_repair,setup_slack_ns,0.031815
book_1150_repair,synth_cells,34359
book_1150_repair,timed_endpoints,37909
book_1150_repair,wire_length_um,737639
book_eco,bench_tick_interval_cycles,256
book_eco,bench_tick_latency_cycles,280
book_eco,cell_area_um2,6555.45
book_eco,core_area_um2,175262
book_eco,die_area_um2,175762
book_eco,excepted_endpoints,288
book_eco,exceptions,8
book_eco,hold_slack_ns,0.005758
book_eco,max_delays_ns,0.94
book_eco,period_ns,0.94
book_eco,power_mw,213.171
book_eco,setup_slack_ns,0.04671
book_eco,synth_cells,33822
book_eco,timed_endpoints,37725
book_eco,wire_length_um,758396
expiry,bench_tick_interval_cycles,256
expiry,bench_tick_latency_cycles,280
expiry,cell_area_um2,4070.25
expiry,core_area_um2,14394.5
expiry,die_area_um2,14535
expiry,excepted_endpoints,1116
expiry,exceptions,6
expiry,hold_slack_ns,0.007012
expiry,max_delays_ns,0.94
expiry,period_ns,0.94
expiry,power_mw,26.2546
expiry,setup_slack_ns,0.009776
expiry,synth_cells,22723
expiry,timed_endpoints,21098
expiry,wire_length_um,212521
expiry_1150,bench_tick_interval_cycles,256
expiry_1150,bench_tick_latency_cycles,280
expiry_1150,cell_area_um2,4160.23
expiry_1150,core_area_um2,14394.5
expiry_1150,die_area_um2,14535
expiry_1150,excepted_endpoints,1116
expiry_1150,exceptions,6
expiry_1150,hold_slack_ns,0.00831
expiry_1150,max_delays_ns,0.87
expiry_1150,period_ns,0.87
expiry_1150,power_mw,27.6746
expiry_1150,setup_slack_ns,0.019591
expiry_1150,synth_cells,22557
expiry_1150,timed_endpoints,21098
expiry_1150,wire_length_um,213469
expiry_1150_repair,bench_tick_interval_cycles,256
expiry_1150_repair,bench_tick_latency_cycles,280
expiry_1150_repair,cell_area_um2,4129.44
expiry_1150_repair,core_area_um2,14394.5
expiry_1150_repair,die_area_um2,14535
expiry_1150_repair,excepted_endpoints,1120
expiry_1150_repair,exceptions,6
expiry_1150_repair,hold_slack_ns,0.007168
expiry_1150_repair,max_delays_ns,0.87
expiry_1150_repair,period_ns,0.87
expiry_1150_repair,power_mw,27.5612
expiry_1150_repair,setup_slack_ns,0.007997
expiry_1150_repair,synth_cells,23021
expiry_1150_repair,timed_endpoints,21098
expiry_1150_repair,wire_length_um,205407
