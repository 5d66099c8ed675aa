name,figure,value
prx_fft_lane,bench_burst_cycles,7591
prx_fft_lane,bench_lanes,4
prx_fft_lane,cell_area_um2,149955
prx_fft_lane,core_area_um2,227849
prx_fft_lane,die_area_um2,234558
prx_fft_lane,excepted_endpoints,0
prx_fft_lane,exceptions,2
prx_fft_lane,hold_slack_ns,0.061703
prx_fft_lane,period_ns,7.692
prx_fft_lane,power_mw,12.9454
prx_fft_lane,setup_slack_ns,1.7832
prx_fft_lane,synth_cells,7441
prx_fft_lane,timed_endpoints,5488
prx_fft_lane,wire_length_um,229044
