name,figure,value
acd_tile,bench_cycles,8155
acd_tile,bench_lagged_min_port_beats_per_kcycle,1000
acd_tile,bench_min_port_beats_per_kcycle,1000
acd_tile,bench_rate16_min_ingress_accept_permille,1000
acd_tile,bench_rate16_min_port_beats_per_kcycle,1000
acd_tile,bench_rate17_min_ingress_accept_permille,1000
acd_tile,bench_rate17_min_port_beats_per_kcycle,1000
acd_tile,cell_area_um2,5761.81
acd_tile,core_area_um2,28293.4
acd_tile,die_area_um2,28665.4
acd_tile,excepted_endpoints,484
acd_tile,exceptions,9
acd_tile,hold_slack_ns,0.002154
acd_tile,max_delays_ns,10.87
acd_tile,period_ns,0.87
acd_tile,power_mw,76.829
acd_tile,setup_slack_ns,0.050479
acd_tile,synth_cells,22139
acd_tile,timed_endpoints,52208
acd_tile,wire_length_um,445873
acd_top,bench_cycles,8155
acd_top,bench_lagged_min_port_beats_per_kcycle,1000
acd_top,bench_min_port_beats_per_kcycle,1000
acd_top,bench_rate16_min_ingress_accept_permille,1000
acd_top,bench_rate16_min_port_beats_per_kcycle,1000
acd_top,bench_rate17_min_ingress_accept_permille,1000
acd_top,bench_rate17_min_port_beats_per_kcycle,1000
acd_top,cell_area_um2,13321.3
acd_top,core_area_um2,309341
acd_top,die_area_um2,310680
acd_top,excepted_endpoints,358
acd_top,exceptions,9
acd_top,hold_slack_ns,0.004385
acd_top,max_delays_ns,10.87
acd_top,period_ns,0.87
acd_top,power_mw,722.729
acd_top,setup_slack_ns,0.002471
acd_top,synth_cells,51535
acd_top,timed_endpoints,81952
acd_top,wire_length_um,2.66713e+06
