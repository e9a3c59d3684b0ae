name,figure,value
caramel_rx,bench_out_mbps,1280
caramel_rx,cell_area_um2,859443
caramel_rx,core_area_um2,2.61168e+06
caramel_rx,die_area_um2,9.2416e+06
caramel_rx,excepted_endpoints,705
caramel_rx,exceptions,21
caramel_rx,hold_slack_ns,0.118096
caramel_rx,max_delays_ns,8.33
caramel_rx,multicycles,2
caramel_rx,period_ns,8.33
caramel_rx,power_mw,147.721
caramel_rx,setup_slack_ns,0.565733
caramel_rx,synth_cells,36823
caramel_rx,timed_endpoints,40132
caramel_rx,wire_length_um,2.1197e+06
