name,figure,value
caramel_rx,bench_delay_max_samples,480
caramel_rx,bench_out_mbps,1280
caramel_rx,cell_area_um2,924890
caramel_rx,core_area_um2,2.65187e+06
caramel_rx,die_area_um2,9.2416e+06
caramel_rx,excepted_endpoints,742
caramel_rx,exceptions,27
caramel_rx,hold_slack_ns,0.111471
caramel_rx,max_delays_ns,48.33
caramel_rx,multicycles,2
caramel_rx,period_ns,8.33
caramel_rx,power_mw,132.097
caramel_rx,setup_slack_ns,0.454426
caramel_rx,synth_cells,38832
caramel_rx,timed_endpoints,40743
caramel_rx,wire_length_um,2.65389e+06
caramel_rx_150,bench_delay_max_samples,480
caramel_rx_150,bench_out_mbps,1601
caramel_rx_150,cell_area_um2,924890
caramel_rx_150,core_area_um2,2.65187e+06
caramel_rx_150,die_area_um2,9.2416e+06
caramel_rx_150,excepted_endpoints,742
caramel_rx_150,exceptions,27
caramel_rx_150,hold_slack_ns,0.111471
caramel_rx_150,max_delays_ns,46.66
caramel_rx_150,multicycles,2
caramel_rx_150,period_ns,6.66
caramel_rx_150,power_mw,157.539
caramel_rx_150,setup_slack_ns,0.039137
caramel_rx_150,synth_cells,38832
caramel_rx_150,timed_endpoints,40743
caramel_rx_150,wire_length_um,2.65389e+06
caramel_rx_deep,bench_delay_max_samples,960
caramel_rx_deep,bench_out_mbps,1280
caramel_rx_deep,cell_area_um2,930998
caramel_rx_deep,core_area_um2,3.07213e+06
caramel_rx_deep,die_area_um2,9.2416e+06
caramel_rx_deep,excepted_endpoints,758
caramel_rx_deep,exceptions,27
caramel_rx_deep,hold_slack_ns,0.114618
caramel_rx_deep,max_delays_ns,48.33
caramel_rx_deep,multicycles,2
caramel_rx_deep,period_ns,8.33
caramel_rx_deep,power_mw,134.009
caramel_rx_deep,setup_slack_ns,0.25131
caramel_rx_deep,synth_cells,38923
caramel_rx_deep,timed_endpoints,41042
caramel_rx_deep,wire_length_um,2.69597e+06
caramel_rx_deep_150,bench_delay_max_samples,960
caramel_rx_deep_150,bench_out_mbps,1601
caramel_rx_deep_150,cell_area_um2,930998
caramel_rx_deep_150,core_area_um2,3.07213e+06
caramel_rx_deep_150,die_area_um2,9.2416e+06
caramel_rx_deep_150,excepted_endpoints,758
caramel_rx_deep_150,exceptions,27
caramel_rx_deep_150,hold_slack_ns,0.114618
caramel_rx_deep_150,max_delays_ns,46.66
caramel_rx_deep_150,multicycles,2
caramel_rx_deep_150,period_ns,6.66
caramel_rx_deep_150,power_mw,159.69
caramel_rx_deep_150,setup_slack_ns,0.107748
caramel_rx_deep_150,synth_cells,38923
caramel_rx_deep_150,timed_endpoints,41042
caramel_rx_deep_150,wire_length_um,2.69597e+06
