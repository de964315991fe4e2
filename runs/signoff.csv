name,figure,value
rld,bench_ack_latency_cycles,26
rld,bench_tap_chips_per_chip,96
rld,cell_area_um2,1.55769e+06
rld,core_area_um2,6.44146e+06
rld,die_area_um2,6.6485e+06
rld,excepted_endpoints,314
rld,exceptions,15
rld,hold_slack_ns,0.084327
rld,max_delays_ns,9.2477
rld,period_ns,9.2477
rld,power_mw,78.7341
rld,setup_slack_ns,0.468532
rld,synth_cells,71415
rld,timed_endpoints,73525
rld,wire_length_um,6.32724e+06
