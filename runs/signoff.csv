name,figure,value
itp,bench_lookup_latency_cycles,6
itp,bench_lookup_stall_cycles,0
itp,bench_mbist_cycles,2571
itp,bench_redirect_restore_cycles,1
itp,bench_update_rate_pct,50
itp,cell_area_um2,5993.98
itp,core_area_um2,25474.8
itp,die_area_um2,26210.8
itp,excepted_endpoints,2054
itp,exceptions,18
itp,hold_slack_ns,0.009518
itp,max_delays_ns,1.111
itp,period_ns,1.111
itp,power_mw,100.554
itp,setup_slack_ns,0.066456
itp,synth_cells,27759
itp,timed_endpoints,71876
itp,wire_length_um,274398
itp-1.1,bench_lookup_latency_cycles,6
itp-1.1,bench_lookup_stall_cycles,0
itp-1.1,bench_mbist_cycles,2571
itp-1.1,bench_redirect_restore_cycles,1
itp-1.1,bench_update_rate_pct,50
itp-1.1,cell_area_um2,6031.28
itp-1.1,core_area_um2,25474.8
itp-1.1,die_area_um2,26210.8
itp-1.1,excepted_endpoints,2054
itp-1.1,exceptions,18
itp-1.1,hold_slack_ns,0.009416
itp-1.1,max_delays_ns,1.111
itp-1.1,period_ns,1.111
itp-1.1,power_mw,100.598
itp-1.1,setup_slack_ns,0.058021
itp-1.1,synth_cells,27887
itp-1.1,timed_endpoints,71876
itp-1.1,wire_length_um,282507
itp-1.2,bench_lookup_latency_cycles,6
itp-1.2,bench_lookup_stall_cycles,0
itp-1.2,bench_mbist_cycles,2571
itp-1.2,bench_redirect_restore_cycles,1
itp-1.2,bench_update_rate_pct,50
itp-1.2,cell_area_um2,6040.86
itp-1.2,core_area_um2,25474.8
itp-1.2,die_area_um2,26210.8
itp-1.2,excepted_endpoints,2054
itp-1.2,exceptions,18
itp-1.2,hold_slack_ns,0.009792
itp-1.2,max_delays_ns,1
itp-1.2,period_ns,1
itp-1.2,power_mw,105.723
itp-1.2,setup_slack_ns,0.008304
itp-1.2,synth_cells,27887
itp-1.2,timed_endpoints,71876
itp-1.2,wire_length_um,283018
itp-2.0,bench_lookup_latency_cycles,6
itp-2.0,bench_lookup_stall_cycles,0
itp-2.0,bench_mbist_cycles,2571
itp-2.0,bench_redirect_restore_cycles,1
itp-2.0,bench_update_rate_pct,50
itp-2.0,cell_area_um2,6018.35
itp-2.0,core_area_um2,22052.2
itp-2.0,die_area_um2,22698.4
itp-2.0,excepted_endpoints,2014
itp-2.0,exceptions,18
itp-2.0,hold_slack_ns,0.008454
itp-2.0,max_delays_ns,1
itp-2.0,period_ns,1
itp-2.0,power_mw,111.693
itp-2.0,setup_slack_ns,0.040357
itp-2.0,synth_cells,28044
itp-2.0,timed_endpoints,71876
itp-2.0,wire_length_um,270972
itp-2.1,bench_lookup_latency_cycles,6
itp-2.1,bench_lookup_stall_cycles,0
itp-2.1,bench_mbist_cycles,2571
itp-2.1,bench_redirect_restore_cycles,1
itp-2.1,bench_update_rate_pct,50
itp-2.1,cell_area_um2,6018.35
itp-2.1,core_area_um2,22052.2
itp-2.1,die_area_um2,22698.4
itp-2.1,excepted_endpoints,2018
itp-2.1,exceptions,18
itp-2.1,hold_slack_ns,0.005127
itp-2.1,max_delays_ns,1
itp-2.1,period_ns,1
itp-2.1,power_mw,111.695
itp-2.1,setup_slack_ns,0.04091
itp-2.1,synth_cells,28046
itp-2.1,timed_endpoints,71890
itp-2.1,wire_length_um,271386
itp-2.2,bench_lookup_latency_cycles,6
itp-2.2,bench_lookup_stall_cycles,0
itp-2.2,bench_mbist_cycles,2571
itp-2.2,bench_redirect_restore_cycles,1
itp-2.2,bench_update_rate_pct,50
itp-2.2,cell_area_um2,5962.9
itp-2.2,core_area_um2,22052.2
itp-2.2,die_area_um2,22698.4
itp-2.2,excepted_endpoints,2002
itp-2.2,exceptions,18
itp-2.2,hold_slack_ns,0.008481
itp-2.2,max_delays_ns,1
itp-2.2,period_ns,1
itp-2.2,power_mw,83.0583
itp-2.2,setup_slack_ns,0.017978
itp-2.2,synth_cells,28232
itp-2.2,timed_endpoints,71954
itp-2.2,wire_length_um,279941
itp-2.3,bench_lookup_latency_cycles,6
itp-2.3,bench_lookup_stall_cycles,0
itp-2.3,bench_mbist_cycles,2571
itp-2.3,bench_redirect_restore_cycles,1
itp-2.3,bench_update_rate_pct,50
itp-2.3,cell_area_um2,6006.87
itp-2.3,core_area_um2,22052.2
itp-2.3,die_area_um2,22698.4
itp-2.3,excepted_endpoints,2066
itp-2.3,exceptions,18
itp-2.3,hold_slack_ns,0.009388
itp-2.3,max_delays_ns,1
itp-2.3,period_ns,1
itp-2.3,power_mw,82.8664
itp-2.3,setup_slack_ns,0.032565
itp-2.3,synth_cells,28232
itp-2.3,timed_endpoints,71954
itp-2.3,wire_length_um,277356
itp-2.4,bench_bist_cycles_register,2564
itp-2.4,bench_lookup_latency_cycles,6
itp-2.4,bench_lookup_stall_cycles,0
itp-2.4,bench_mbist_cycles,2571
itp-2.4,bench_redirect_restore_cycles,1
itp-2.4,bench_update_rate_pct,50
itp-2.4,cell_area_um2,6019.34
itp-2.4,core_area_um2,22052.2
itp-2.4,die_area_um2,22698.4
itp-2.4,excepted_endpoints,2026
itp-2.4,exceptions,20
itp-2.4,hold_slack_ns,0.010075
itp-2.4,max_delays_ns,1
itp-2.4,period_ns,1
itp-2.4,power_mw,83.4959
itp-2.4,setup_slack_ns,0.040476
itp-2.4,synth_cells,27987
itp-2.4,timed_endpoints,71977
itp-2.4,wire_length_um,274350
itp-2.5,bench_bist_cycles_register,2564
itp-2.5,bench_lookup_latency_cycles,6
itp-2.5,bench_lookup_stall_cycles,0
itp-2.5,bench_mbist_cycles,2571
itp-2.5,bench_redirect_restore_cycles,1
itp-2.5,bench_update_rate_pct,50
itp-2.5,cell_area_um2,6050.66
itp-2.5,core_area_um2,22052.2
itp-2.5,die_area_um2,22698.4
itp-2.5,excepted_endpoints,2106
itp-2.5,exceptions,20
itp-2.5,hold_slack_ns,0.010986
itp-2.5,max_delays_ns,1
itp-2.5,period_ns,1
itp-2.5,power_mw,83.0681
itp-2.5,setup_slack_ns,0.024912
itp-2.5,synth_cells,28058
itp-2.5,timed_endpoints,71984
itp-2.5,wire_length_um,277944
