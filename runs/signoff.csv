name,figure,value
aec,bench_frame_cycles,1992
aec,bench_idle_latency_cycles,2264
aec,bench_stream_end_ns,67522
aec,bench_stream_start_ns,44118
aec,cell_area_um2,15419.2
aec,core_area_um2,46441
aec,die_area_um2,47403.2
aec,excepted_endpoints,404
aec,exceptions,17
aec,hold_slack_ns,0.007618
aec,max_delays_ns,0.943
aec,multicycles,3
aec,period_ns,0.943
aec,power_mw,43.5829
aec,setup_slack_ns,0.00957
aec,synth_cells,110778
aec,timed_endpoints,59184
aec,wire_length_um,740610
