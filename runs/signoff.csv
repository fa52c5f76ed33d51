name,figure,value
acd_tile,bench_cycles,8155
acd_tile,bench_lagged_min_port_beats_per_kcycle,1000
acd_tile,bench_lone2_cycles,615
acd_tile,bench_lone2_tready_low_cycles,0
acd_tile,bench_lone2_tvalid_low_cycles,0
acd_tile,bench_lone3_cycles,915
acd_tile,bench_lone3_tready_low_cycles,0
acd_tile,bench_lone3_tvalid_low_cycles,0
acd_tile,bench_min_port_beats_per_kcycle,1000
acd_tile,bench_rate16_min_ingress_accept_permille,1000
acd_tile,bench_rate16_min_port_beats_per_kcycle,1000
acd_tile,bench_rate17_min_ingress_accept_permille,1000
acd_tile,bench_rate17_min_port_beats_per_kcycle,1000
acd_tile,cell_area_um2,5819.29
acd_tile,core_area_um2,28293.4
acd_tile,die_area_um2,28665.4
acd_tile,excepted_endpoints,484
acd_tile,exceptions,9
acd_tile,hold_slack_ns,0.002907
acd_tile,max_delays_ns,10.87
acd_tile,period_ns,0.87
acd_tile,power_mw,77.3956
acd_tile,setup_slack_ns,0.035581
acd_tile,synth_cells,22322
acd_tile,timed_endpoints,52323
acd_tile,wire_length_um,451652
acd_top,bench_cycles,8155
acd_top,bench_lagged_min_port_beats_per_kcycle,1000
acd_top,bench_lone2_cycles,615
acd_top,bench_lone2_tready_low_cycles,0
acd_top,bench_lone2_tvalid_low_cycles,0
acd_top,bench_lone3_cycles,915
acd_top,bench_lone3_tready_low_cycles,0
acd_top,bench_lone3_tvalid_low_cycles,0
acd_top,bench_min_port_beats_per_kcycle,1000
acd_top,bench_rate16_min_ingress_accept_permille,1000
acd_top,bench_rate16_min_port_beats_per_kcycle,1000
acd_top,bench_rate17_min_ingress_accept_permille,1000
acd_top,bench_rate17_min_port_beats_per_kcycle,1000
acd_top,cell_area_um2,13065
acd_top,core_area_um2,309341
acd_top,die_area_um2,310680
acd_top,excepted_endpoints,358
acd_top,exceptions,9
acd_top,hold_slack_ns,0.001403
acd_top,max_delays_ns,10.87
acd_top,period_ns,0.87
acd_top,power_mw,728.96
acd_top,setup_slack_ns,0.008354
acd_top,synth_cells,52522
acd_top,timed_endpoints,81827
acd_top,wire_length_um,2.86062e+06
