name,figure,value
caramel_rx,bench_out_mbps,1280
caramel_rx,cell_area_um2,890391
caramel_rx,core_area_um2,2.58865e+06
caramel_rx,die_area_um2,9.2416e+06
caramel_rx,excepted_endpoints,710
caramel_rx,exceptions,27
caramel_rx,hold_slack_ns,0.116663
caramel_rx,max_delays_ns,48.33
caramel_rx,multicycles,2
caramel_rx,period_ns,8.33
caramel_rx,power_mw,126.487
caramel_rx,setup_slack_ns,0.633062
caramel_rx,synth_cells,37025
caramel_rx,timed_endpoints,39017
caramel_rx,wire_length_um,2.53912e+06
