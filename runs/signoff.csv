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
