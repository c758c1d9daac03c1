name,figure,value
latite_ste,bench_backpressure_out_beats_per_kcycle,592
latite_ste,bench_backpressure_out_pixels_per_kcycle,18378
latite_ste,bench_cycles,5406
latite_ste,bench_frame_cycles,4439
latite_ste,bench_latency64_frame_cycles,4508
latite_ste,bench_latency64_out_beats_per_kcycle,998
latite_ste,bench_latency64_out_pixels_per_kcycle,30993
latite_ste,bench_out_beats_per_kcycle,1000
latite_ste,bench_out_pixels_per_kcycle,31030
latite_ste,bench_raw_out_beats_per_kcycle,984
latite_ste,bench_raw_out_pixels_per_kcycle,30538
latite_ste,cell_area_um2,9215.87
latite_ste,core_area_um2,213171
latite_ste,die_area_um2,215297
latite_ste,excepted_endpoints,2692
latite_ste,exceptions,17
latite_ste,hold_slack_ns,0.011478
latite_ste,max_delays_ns,0.68
latite_ste,period_ns,0.68
latite_ste,power_mw,383.347
latite_ste,setup_slack_ns,0.002019
latite_ste,synth_cells,32644
latite_ste,timed_endpoints,110273
latite_ste,wire_length_um,850297
ste_tile,bench_backpressure_out_beats_per_kcycle,592
ste_tile,bench_backpressure_out_pixels_per_kcycle,18378
ste_tile,bench_cycles,5406
ste_tile,bench_frame_cycles,4439
ste_tile,bench_latency64_frame_cycles,4508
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
ste_tile,power_mw,35.8814
ste_tile,setup_slack_ns,0.021508
ste_tile,synth_cells,55831
ste_tile,timed_endpoints,97697
ste_tile,wire_length_um,363293
