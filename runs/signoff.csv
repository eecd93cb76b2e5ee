name,figure,value
calella,bench_accept_per_kcycle,750
calella,bench_credit_loop_cycles,5
calella,bench_dispatch_per_kcycle,1000
calella,bench_link_to_home_cycles,5
calella,cell_area_um2,19534.3
calella,core_area_um2,38064.7
calella,die_area_um2,39104
calella,excepted_endpoints,16
calella,exceptions,4
calella,hold_slack_ns,0.004347
calella,max_delays_ns,1.111
calella,period_ns,1.111
calella,power_mw,94.562
calella,setup_slack_ns,0.002543
calella,synth_cells,105118
calella,timed_endpoints,247104
calella,wire_length_um,845588
