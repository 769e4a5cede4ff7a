name,figure,value
mfec,bench_cycles_per_frame,64
mfec,bench_nak_latency_cycles,86.67
mfec,bench_traffic_end_ns,61833.8
mfec,bench_traffic_start_ns,11913.8
mfec,bench_vbus_latency_cycles,2
mfec,cell_area_um2,661781
mfec,core_area_um2,2.16855e+06
mfec,die_area_um2,2.23737e+06
mfec,excepted_endpoints,1578
mfec,exceptions,11
mfec,hold_slack_ns,0.045284
mfec,max_delays_ns,7.5
mfec,period_ns,7.5
mfec,power_mw,74.543
mfec,setup_slack_ns,0.44862
mfec,synth_cells,28966
mfec,timed_endpoints,25334
mfec,wire_length_um,2.39289e+06
mfec_eco1,bench_cycles_per_frame,64
mfec_eco1,bench_nak_latency_cycles,86.67
mfec_eco1,bench_traffic_end_ns,61833.8
mfec_eco1,bench_traffic_start_ns,11913.8
mfec_eco1,bench_vbus_latency_cycles,2
mfec_eco1,cell_area_um2,664203
mfec_eco1,core_area_um2,2.16855e+06
mfec_eco1,die_area_um2,2.23737e+06
mfec_eco1,excepted_endpoints,1610
mfec_eco1,exceptions,11
mfec_eco1,hold_slack_ns,0.045284
mfec_eco1,max_delays_ns,7.5
mfec_eco1,period_ns,7.5
mfec_eco1,power_mw,74.6563
mfec_eco1,setup_slack_ns,0.224338
mfec_eco1,synth_cells,29073
mfec_eco1,timed_endpoints,25430
mfec_eco1,wire_length_um,2.41438e+06
