name,figure,value
rslv_bank,bench_read_latency_cycles,4
rslv_bank,cell_area_um2,4253.61
rslv_bank,core_area_um2,12122.4
rslv_bank,die_area_um2,12623.4
rslv_bank,excepted_endpoints,0
rslv_bank,exceptions,2
rslv_bank,hold_slack_ns,0.010305
rslv_bank,period_ns,0.937
rslv_bank,power_mw,41.2276
rslv_bank,setup_slack_ns,0.035223
rslv_bank,synth_cells,23462
rslv_bank,timed_endpoints,19450
rslv_bank,wire_length_um,132880
rslv_top,bench_custom_tile_cycles,1061
rslv_top,bench_lr_latency_cycles,2
rslv_top,bench_stream_cycles,256
rslv_top,bench_tile_cycles,287
rslv_top,cell_area_um2,8310.12
rslv_top,core_area_um2,64844.8
rslv_top,die_area_um2,66017.4
rslv_top,excepted_endpoints,280
rslv_top,exceptions,15
rslv_top,hold_slack_ns,0.010194
rslv_top,max_delays_ns,0.937
rslv_top,period_ns,0.937
rslv_top,power_mw,200.8
rslv_top,setup_slack_ns,0.024977
rslv_top,synth_cells,39140
rslv_top,timed_endpoints,49076
rslv_top,wire_length_um,756377
