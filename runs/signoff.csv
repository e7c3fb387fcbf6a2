name,figure,value
fiddlehead_bmp,bench_ctx_gbps,103.123
fiddlehead_bmp,bench_odu_gbps,103.555
fiddlehead_bmp,cell_area_um2,14522.5
fiddlehead_bmp,core_area_um2,49929.8
fiddlehead_bmp,die_area_um2,50913.4
fiddlehead_bmp,excepted_endpoints,660
fiddlehead_bmp,exceptions,32
fiddlehead_bmp,hold_slack_ns,0.003556
fiddlehead_bmp,max_delays_ns,14.9412
fiddlehead_bmp,period_ns,0.9412
fiddlehead_bmp,power_mw,166.571
fiddlehead_bmp,setup_slack_ns,0.006876
fiddlehead_bmp,synth_cells,86588
fiddlehead_bmp,timed_endpoints,77836
fiddlehead_bmp,wire_length_um,810277
