name,figure,value
caramel_rx,bench_out_mbps,1280
caramel_rx,cell_area_um2,867978
caramel_rx,core_area_um2,2.61168e+06
caramel_rx,die_area_um2,9.2416e+06
caramel_rx,excepted_endpoints,719
caramel_rx,exceptions,21
caramel_rx,hold_slack_ns,0.131701
caramel_rx,max_delays_ns,8.33
caramel_rx,multicycles,2
caramel_rx,period_ns,8.33
caramel_rx,power_mw,148.554
caramel_rx,setup_slack_ns,0.509317
caramel_rx,synth_cells,36766
caramel_rx,timed_endpoints,40141
caramel_rx,wire_length_um,2.10037e+06
caramel_rx_eco1,bench_out_mbps,1280
caramel_rx_eco1,cell_area_um2,867978
caramel_rx_eco1,core_area_um2,2.61168e+06
caramel_rx_eco1,die_area_um2,9.2416e+06
caramel_rx_eco1,excepted_endpoints,721
caramel_rx_eco1,exceptions,21
caramel_rx_eco1,hold_slack_ns,0.089992
caramel_rx_eco1,max_delays_ns,8.33
caramel_rx_eco1,multicycles,2
caramel_rx_eco1,period_ns,8.33
caramel_rx_eco1,power_mw,148.569
caramel_rx_eco1,setup_slack_ns,0.509319
caramel_rx_eco1,synth_cells,36895
caramel_rx_eco1,timed_endpoints,40144
caramel_rx_eco1,wire_length_um,2.10582e+06
