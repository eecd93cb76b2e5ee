name,figure,value
calella,bench_accept_per_kcycle,750
calella,bench_credit_loop_cycles,5
calella,bench_dispatch_per_kcycle,1000
calella,bench_link_to_home_cycles,5
calella,cell_area_um2,19500.7
calella,core_area_um2,38064.7
calella,die_area_um2,39104
calella,excepted_endpoints,16
calella,exceptions,4
calella,hold_slack_ns,0.000492
calella,max_delays_ns,1.111
calella,period_ns,1.111
calella,power_mw,94.7053
calella,setup_slack_ns,0.003132
calella,synth_cells,104100
calella,timed_endpoints,246912
calella,wire_length_um,854434
