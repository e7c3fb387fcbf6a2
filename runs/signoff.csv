name,figure,value
fiddlehead_bmp,bench_ctx_freq_changes,15665
fiddlehead_bmp,bench_ctx_freq_changes_per_frame,462.757
fiddlehead_bmp,bench_ctx_freq_changes_per_us,391.624
fiddlehead_bmp,bench_ctx_freq_step_max_lsb,768
fiddlehead_bmp,bench_ctx_freq_step_max_ppm,60.369
fiddlehead_bmp,bench_ctx_freq_step_median_lsb,256
fiddlehead_bmp,bench_ctx_freq_step_median_ppm,20.123
fiddlehead_bmp,bench_ctx_gbps,103.126
fiddlehead_bmp,bench_odu_gbps,103.558
fiddlehead_bmp,cell_area_um2,14503
fiddlehead_bmp,core_area_um2,49929.8
fiddlehead_bmp,die_area_um2,50913.4
fiddlehead_bmp,excepted_endpoints,660
fiddlehead_bmp,exceptions,32
fiddlehead_bmp,hold_slack_ns,0.004965
fiddlehead_bmp,max_delays_ns,14.9412
fiddlehead_bmp,period_ns,0.9412
fiddlehead_bmp,power_mw,166.453
fiddlehead_bmp,setup_slack_ns,0.015119
fiddlehead_bmp,synth_cells,86588
fiddlehead_bmp,timed_endpoints,77836
fiddlehead_bmp,wire_length_um,807399
