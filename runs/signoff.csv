name,figure,value
paroquet_rx,bench_burst_cycles,7611
paroquet_rx,bench_lanes,4
paroquet_rx,burst_budget_margin_cycles,757
paroquet_rx,cell_area_um2,1.7995e+06
paroquet_rx,core_area_um2,6.18666e+06
paroquet_rx,die_area_um2,6.3238e+06
paroquet_rx,excepted_endpoints,2850
paroquet_rx,exceptions,10
paroquet_rx,hold_slack_ns,0.094526
paroquet_rx,max_delays_ns,47.692
paroquet_rx,period_ns,7.692
paroquet_rx,power_mw,127.356
paroquet_rx,setup_slack_ns,0.195742
paroquet_rx,synth_cells,74919
paroquet_rx,timed_endpoints,66692
paroquet_rx,wire_length_um,1.08004e+07
paroquet_rx_eco,bench_burst_cycles,7611
paroquet_rx_eco,bench_lanes,4
paroquet_rx_eco,burst_budget_margin_cycles,757
paroquet_rx_eco,cell_area_um2,1.80174e+06
paroquet_rx_eco,core_area_um2,6.18666e+06
paroquet_rx_eco,die_area_um2,6.3238e+06
paroquet_rx_eco,excepted_endpoints,2850
paroquet_rx_eco,exceptions,10
paroquet_rx_eco,hold_slack_ns,0.094526
paroquet_rx_eco,max_delays_ns,47.692
paroquet_rx_eco,period_ns,7.692
paroquet_rx_eco,power_mw,127.206
paroquet_rx_eco,setup_slack_ns,0.305427
paroquet_rx_eco,synth_cells,74769
paroquet_rx_eco,timed_endpoints,66692
paroquet_rx_eco,wire_length_um,1.08093e+07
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
