name,figure,value
rslv_bank,bench_read_latency_cycles,4
rslv_bank,cell_area_um2,4174.27
rslv_bank,core_area_um2,12122.4
rslv_bank,die_area_um2,12623.4
rslv_bank,excepted_endpoints,0
rslv_bank,exceptions,2
rslv_bank,hold_slack_ns,0.009126
rslv_bank,period_ns,0.937
rslv_bank,power_mw,40.871
rslv_bank,setup_slack_ns,0.041597
rslv_bank,synth_cells,23462
rslv_bank,timed_endpoints,19442
rslv_bank,wire_length_um,130946
