name,figure,value
acd_tile,bench_cycles,8155
acd_tile,bench_lagged_min_port_beats_per_kcycle,1000
acd_tile,bench_min_port_beats_per_kcycle,1000
acd_tile,bench_rate16_min_ingress_accept_permille,1000
acd_tile,bench_rate16_min_port_beats_per_kcycle,1000
acd_tile,bench_rate17_min_ingress_accept_permille,1000
acd_tile,bench_rate17_min_port_beats_per_kcycle,1000
acd_tile,cell_area_um2,5928.88
acd_tile,core_area_um2,28293.4
acd_tile,die_area_um2,28665.4
acd_tile,excepted_endpoints,484
acd_tile,exceptions,9
acd_tile,hold_slack_ns,0.00927
acd_tile,max_delays_ns,10.87
acd_tile,period_ns,0.87
acd_tile,power_mw,76.944
acd_tile,setup_slack_ns,0.021464
acd_tile,synth_cells,22139
acd_tile,timed_endpoints,52208
acd_tile,wire_length_um,448846
