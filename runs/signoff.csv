name,figure,value
yuv_sampler,bench_cycles,1323
yuv_sampler,bench_iso_quad_cycles,2.66
yuv_sampler,bench_probe_rate_pct,100
yuv_sampler,bench_window_end_ns,1123.25
yuv_sampler,bench_window_start_ns,433.388
yuv_sampler,cell_area_um2,23183.2
yuv_sampler,core_area_um2,43806.1
yuv_sampler,die_area_um2,45712.9
yuv_sampler,excepted_endpoints,1204
yuv_sampler,exceptions,22
yuv_sampler,hold_slack_ns,0.006164
yuv_sampler,max_delays_ns,4.889
yuv_sampler,period_ns,0.889
yuv_sampler,power_mw,127.349
yuv_sampler,setup_slack_ns,0.010948
yuv_sampler,synth_cells,147692
yuv_sampler,timed_endpoints,92626
yuv_sampler,wire_length_um,797805
