name,figure,value
ste_tile,bench_backpressure_out_beats_per_kcycle,592
ste_tile,bench_backpressure_out_pixels_per_kcycle,18378
ste_tile,bench_cycles,5392
ste_tile,bench_frame_cycles,4440
ste_tile,bench_latency64_frame_cycles,4509
ste_tile,bench_latency64_out_beats_per_kcycle,998
ste_tile,bench_latency64_out_pixels_per_kcycle,30993
ste_tile,bench_out_beats_per_kcycle,1000
ste_tile,bench_out_pixels_per_kcycle,31030
ste_tile,bench_raw_out_beats_per_kcycle,984
ste_tile,bench_raw_out_pixels_per_kcycle,30538
ste_tile,cell_area_um2,12370.4
ste_tile,core_area_um2,16378.9
ste_tile,die_area_um2,16938
ste_tile,excepted_endpoints,0
ste_tile,exceptions,1
ste_tile,hold_slack_ns,0.009951
ste_tile,period_ns,0.68
ste_tile,power_mw,35.9781
ste_tile,setup_slack_ns,0.021508
ste_tile,synth_cells,55831
ste_tile,timed_endpoints,97697
ste_tile,wire_length_um,363293
