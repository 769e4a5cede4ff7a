name,figure,value
mfec,bench_cycles_per_frame,64
mfec,bench_nak_latency_cycles,86.67
mfec,bench_traffic_end_ns,61833.8
mfec,bench_traffic_start_ns,11913.8
mfec,bench_vbus_latency_cycles,2
mfec,cell_area_um2,653930
mfec,core_area_um2,2.16855e+06
mfec,die_area_um2,2.23737e+06
mfec,excepted_endpoints,1612
mfec,exceptions,11
mfec,hold_slack_ns,0.030635
mfec,max_delays_ns,7.5
mfec,period_ns,7.5
mfec,power_mw,63.9599
mfec,setup_slack_ns,0.475629
mfec,synth_cells,28143
mfec,timed_endpoints,25334
mfec,wire_length_um,2.3919e+06
