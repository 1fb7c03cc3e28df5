name,figure,value
hilo_fhm,bench_lane_latency_cycles,46.18
hilo_fhm,bench_monitor_error_cycles,0.484
hilo_fhm,bench_odu_fill_permille,479
hilo_fhm,cell_area_um2,9738.8
hilo_fhm,core_area_um2,30104.3
hilo_fhm,die_area_um2,31711.2
hilo_fhm,excepted_endpoints,2802
hilo_fhm,exceptions,18
hilo_fhm,hold_slack_ns,0.004368
hilo_fhm,max_delays_ns,0.7
hilo_fhm,period_ns,0.941
hilo_fhm,power_mw,29.0511
hilo_fhm,setup_slack_ns,0.096885
hilo_fhm,synth_cells,51836
hilo_fhm,timed_endpoints,58232
hilo_fhm,wire_length_um,496289
hilo_fhm_c,bench_lane_latency_cycles,46.18
hilo_fhm_c,bench_monitor_error_cycles,0.484
hilo_fhm_c,bench_odu_fill_permille,479
hilo_fhm_c,cell_area_um2,9768.94
hilo_fhm_c,core_area_um2,23841.2
hilo_fhm_c,die_area_um2,25280.1
hilo_fhm_c,die_ratio,2.00385
hilo_fhm_c,excepted_endpoints,2802
hilo_fhm_c,exceptions,18
hilo_fhm_c,hold_slack_ns,0.003705
hilo_fhm_c,max_delays_ns,0.7
hilo_fhm_c,period_ns,0.941
hilo_fhm_c,power_mw,29.0146
hilo_fhm_c,setup_slack_ns,0.104723
hilo_fhm_c,synth_cells,51836
hilo_fhm_c,timed_endpoints,58232
hilo_fhm_c,wire_length_um,477606
hilo_fhm_eco1,bench_lane_latency_cycles,46.18
hilo_fhm_eco1,bench_monitor_error_cycles,0.484
hilo_fhm_eco1,bench_odu_fill_permille,479
hilo_fhm_eco1,cell_area_um2,10028.9
hilo_fhm_eco1,core_area_um2,30104.3
hilo_fhm_eco1,die_area_um2,31711.2
hilo_fhm_eco1,excepted_endpoints,2802
hilo_fhm_eco1,exceptions,18
hilo_fhm_eco1,hold_slack_ns,0.010011
hilo_fhm_eco1,max_delays_ns,0.7
hilo_fhm_eco1,period_ns,0.941
hilo_fhm_eco1,power_mw,29.5777
hilo_fhm_eco1,setup_slack_ns,0.027386
hilo_fhm_eco1,synth_cells,52072
hilo_fhm_eco1,timed_endpoints,58232
hilo_fhm_eco1,wire_length_um,493989
