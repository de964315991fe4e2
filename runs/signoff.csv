name,figure,value
rld,bench_ack_latency_cycles,26
rld,bench_tap_chips_per_chip,96
rld,cell_area_um2,1.63512e+06
rld,core_area_um2,6.58137e+06
rld,die_area_um2,6.79062e+06
rld,excepted_endpoints,322
rld,exceptions,15
rld,hold_slack_ns,-0.015674
rld,max_delays_ns,9.2477
rld,period_ns,9.2477
rld,power_mw,96.6726
rld,setup_slack_ns,-1.38047
rld,synth_cells,73676
rld,timed_endpoints,68708
rld,wire_length_um,6.71828e+06
