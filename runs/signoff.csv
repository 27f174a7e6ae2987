name,figure,value
aec,bench_frame_cycles,1992
aec,bench_idle_latency_cycles,2264
aec,bench_stream_end_ns,67522
aec,bench_stream_start_ns,44118
aec,cell_area_um2,15647.2
aec,core_area_um2,46441
aec,die_area_um2,47403.2
aec,excepted_endpoints,400
aec,exceptions,17
aec,hold_slack_ns,0.009593
aec,max_delays_ns,0.943
aec,multicycles,3
aec,period_ns,0.943
aec,power_mw,43.9139
aec,setup_slack_ns,0.018278
aec,synth_cells,113550
aec,timed_endpoints,59180
aec,wire_length_um,788586
