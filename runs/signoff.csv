name,figure,value
yuv_sampler,bench_cycles,1323
yuv_sampler,bench_iso_quad_cycles,2.66
yuv_sampler,bench_probe_rate_pct,100
yuv_sampler,bench_window_end_ns,1123.25
yuv_sampler,bench_window_start_ns,433.388
yuv_sampler,cell_area_um2,23204.4
yuv_sampler,core_area_um2,43806.1
yuv_sampler,die_area_um2,45712.9
yuv_sampler,excepted_endpoints,1208
yuv_sampler,exceptions,26
yuv_sampler,hold_slack_ns,9.9e-05
yuv_sampler,max_delays_ns,5.333
yuv_sampler,period_ns,0.889
yuv_sampler,power_mw,127.285
yuv_sampler,setup_slack_ns,0.00232
yuv_sampler,synth_cells,147962
yuv_sampler,timed_endpoints,92646
yuv_sampler,wire_length_um,795177
