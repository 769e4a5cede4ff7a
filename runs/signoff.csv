name,figure,value
mfec,bench_cycles_per_frame,64
mfec,bench_nak_latency_cycles,86.67
mfec,bench_traffic_end_ns,61833.8
mfec,bench_traffic_start_ns,11913.8
mfec,bench_vbus_latency_cycles,2
mfec,cell_area_um2,668942
mfec,core_area_um2,2.16855e+06
mfec,die_area_um2,2.23737e+06
mfec,excepted_endpoints,1758
mfec,exceptions,14
mfec,hold_slack_ns,0.054216
mfec,max_delays_ns,84.167
mfec,period_ns,7.5
mfec,power_mw,62.0349
mfec,setup_slack_ns,0.282594
mfec,synth_cells,28181
mfec,timed_endpoints,38440
mfec,wire_length_um,2.42028e+06
