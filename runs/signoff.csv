name,figure,value
latite_ste,bench_backpressure_out_beats_per_kcycle,589
latite_ste,bench_backpressure_out_pixels_per_kcycle,18306
latite_ste,bench_backpressure_stream_first_ns,745
latite_ste,bench_backpressure_stream_last_ns,1963
latite_ste,bench_cycles,5583
latite_ste,bench_frame_cycles,4611
latite_ste,bench_latency64_frame_cycles,4719
latite_ste,bench_latency64_out_beats_per_kcycle,1000
latite_ste,bench_latency64_out_pixels_per_kcycle,31030
latite_ste,bench_latency64_stream_first_ns,818
latite_ste,bench_latency64_stream_last_ns,3691
latite_ste,bench_out_beats_per_kcycle,1000
latite_ste,bench_out_pixels_per_kcycle,31030
latite_ste,bench_raw_out_beats_per_kcycle,1000
latite_ste,bench_raw_out_pixels_per_kcycle,31030
latite_ste,bench_raw_stream_first_ns,744
latite_ste,bench_raw_stream_last_ns,1463
latite_ste,bench_stream_first_ns,744
latite_ste,bench_stream_last_ns,3617
latite_ste,cell_area_um2,10952.5
latite_ste,core_area_um2,221860
latite_ste,die_area_um2,224029
latite_ste,excepted_endpoints,2708
latite_ste,exceptions,17
latite_ste,hold_slack_ns,0.000944
latite_ste,max_delays_ns,0.68
latite_ste,period_ns,0.68
latite_ste,power_mw,452.519
latite_ste,setup_slack_ns,0.010515
latite_ste,synth_cells,33374
latite_ste,timed_endpoints,110381
latite_ste,wire_length_um,895645
ste_tile,bench_backpressure_out_beats_per_kcycle,589
ste_tile,bench_backpressure_out_pixels_per_kcycle,18306
ste_tile,bench_backpressure_stream_first_ns,745
ste_tile,bench_backpressure_stream_last_ns,1963
ste_tile,bench_cycles,5583
ste_tile,bench_frame_cycles,4611
ste_tile,bench_latency64_frame_cycles,4719
ste_tile,bench_latency64_out_beats_per_kcycle,1000
ste_tile,bench_latency64_out_pixels_per_kcycle,31030
ste_tile,bench_latency64_stream_first_ns,818
ste_tile,bench_latency64_stream_last_ns,3691
ste_tile,bench_out_beats_per_kcycle,1000
ste_tile,bench_out_pixels_per_kcycle,31030
ste_tile,bench_raw_out_beats_per_kcycle,1000
ste_tile,bench_raw_out_pixels_per_kcycle,31030
ste_tile,bench_raw_stream_first_ns,744
ste_tile,bench_raw_stream_last_ns,1463
ste_tile,bench_stream_first_ns,744
ste_tile,bench_stream_last_ns,3617
ste_tile,cell_area_um2,13124
ste_tile,core_area_um2,17218.7
ste_tile,die_area_um2,17795
ste_tile,excepted_endpoints,0
ste_tile,exceptions,1
ste_tile,hold_slack_ns,0.008915
ste_tile,period_ns,0.68
ste_tile,power_mw,43.6875
ste_tile,setup_slack_ns,0.025483
ste_tile,synth_cells,58872
ste_tile,timed_endpoints,102989
ste_tile,wire_length_um,394360
