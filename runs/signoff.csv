name,figure,value
fiddlehead_bmp,bench_ctx_freq_changes,15639
fiddlehead_bmp,bench_ctx_freq_changes_per_frame,461.975
fiddlehead_bmp,bench_ctx_freq_changes_per_us,390.966
fiddlehead_bmp,bench_ctx_freq_step_max_lsb,257
fiddlehead_bmp,bench_ctx_freq_step_max_ppm,20.202
fiddlehead_bmp,bench_ctx_freq_step_median_lsb,256
fiddlehead_bmp,bench_ctx_freq_step_median_ppm,20.123
fiddlehead_bmp,bench_ctx_gbps,103.124
fiddlehead_bmp,bench_odu_gbps,103.559
fiddlehead_bmp,cell_area_um2,16455.6
fiddlehead_bmp,core_area_um2,51390.5
fiddlehead_bmp,die_area_um2,52388.4
fiddlehead_bmp,excepted_endpoints,676
fiddlehead_bmp,exceptions,32
fiddlehead_bmp,hold_slack_ns,0.004988
fiddlehead_bmp,max_delays_ns,14.9412
fiddlehead_bmp,period_ns,0.941176
fiddlehead_bmp,power_mw,171.743
fiddlehead_bmp,setup_slack_ns,0.010258
fiddlehead_bmp,synth_cells,98078
fiddlehead_bmp,timed_endpoints,83060
fiddlehead_bmp,wire_length_um,904040
fiddlehead_bmp-watermark,bench_ctx_freq_changes,15665
fiddlehead_bmp-watermark,bench_ctx_freq_changes_per_frame,462.757
fiddlehead_bmp-watermark,bench_ctx_freq_changes_per_us,391.624
fiddlehead_bmp-watermark,bench_ctx_freq_step_max_lsb,768
fiddlehead_bmp-watermark,bench_ctx_freq_step_max_ppm,60.369
fiddlehead_bmp-watermark,bench_ctx_freq_step_median_lsb,256
fiddlehead_bmp-watermark,bench_ctx_freq_step_median_ppm,20.123
fiddlehead_bmp-watermark,bench_ctx_gbps,103.126
fiddlehead_bmp-watermark,bench_odu_gbps,103.558
fiddlehead_bmp-watermark,cell_area_um2,14585.3
fiddlehead_bmp-watermark,core_area_um2,49929.8
fiddlehead_bmp-watermark,die_area_um2,50913.4
fiddlehead_bmp-watermark,excepted_endpoints,660
fiddlehead_bmp-watermark,exceptions,32
fiddlehead_bmp-watermark,hold_slack_ns,0.005041
fiddlehead_bmp-watermark,max_delays_ns,14.9412
fiddlehead_bmp-watermark,period_ns,0.9412
fiddlehead_bmp-watermark,power_mw,166.616
fiddlehead_bmp-watermark,setup_slack_ns,0.014741
fiddlehead_bmp-watermark,synth_cells,87609
fiddlehead_bmp-watermark,timed_endpoints,78060
fiddlehead_bmp-watermark,wire_length_um,819124
