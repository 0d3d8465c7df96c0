name,figure,value
beas_tg,bench_first_edge_latency_clocks,17.86
beas_tg,bench_long_offset_queue_peak,8
beas_tg,bench_steady_end_ns,228840
beas_tg,bench_steady_start_ns,148848
beas_tg,bench_vector_rate_mhz,50.005
beas_tg,bench_workload_queue_peak,3
beas_tg,cell_area_um2,658535
beas_tg,core_area_um2,2.89116e+06
beas_tg,die_area_um2,5.76e+06
beas_tg,excepted_endpoints,2282
beas_tg,exceptions,14
beas_tg,hold_slack_ns,0.060532
beas_tg,max_delays_ns,7
beas_tg,multicycles,3
beas_tg,period_ns,7.272
beas_tg,power_mw,104.649
beas_tg,setup_slack_ns,0.065411
beas_tg,synth_cells,42034
beas_tg,timed_endpoints,40332
beas_tg,wire_length_um,2.5106e+06
beas_tg_eco,bench_first_edge_latency_clocks,17.86
beas_tg_eco,bench_long_offset_queue_peak,8
beas_tg_eco,bench_steady_end_ns,228840
beas_tg_eco,bench_steady_start_ns,148848
beas_tg_eco,bench_vector_rate_mhz,50.005
beas_tg_eco,bench_workload_queue_peak,3
beas_tg_eco,cell_area_um2,627860
beas_tg_eco,core_area_um2,2.89116e+06
beas_tg_eco,die_area_um2,5.76e+06
beas_tg_eco,excepted_endpoints,2288
beas_tg_eco,exceptions,14
beas_tg_eco,hold_slack_ns,0.05171
beas_tg_eco,max_delays_ns,7
beas_tg_eco,multicycles,3
beas_tg_eco,period_ns,7.272
beas_tg_eco,power_mw,103.927
beas_tg_eco,setup_slack_ns,0.019068
beas_tg_eco,synth_cells,40532
beas_tg_eco,timed_endpoints,38359
beas_tg_eco,wire_length_um,2.44446e+06
