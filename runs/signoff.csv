name,figure,value
rld,bench_ack_latency_cycles,26
rld,bench_tap_chips_per_chip,96
rld,cell_area_um2,1.56124e+06
rld,core_area_um2,6.44146e+06
rld,die_area_um2,6.6485e+06
rld,excepted_endpoints,314
rld,exceptions,15
rld,hold_slack_ns,0.03118
rld,max_delays_ns,9.2477
rld,period_ns,9.2477
rld,power_mw,59.3104
rld,setup_slack_ns,0.488154
rld,synth_cells,62041
rld,timed_endpoints,78582
rld,wire_length_um,6.31972e+06
