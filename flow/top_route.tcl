# Detailed routing of the top within a time limit, then the extracted parasitics

set parasitics {estimate_parasitics -placement}
source flow/setup.tcl
file mkdir $results/reports

set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $results/reports/congestion_route.rpt
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit
check_wiring

# Extraction drops the router's patches from the database: write it first. Shorts that the
# router leaves are kept as they are, so that the stages after it can go on.
write_db $::env(OUTPUT)
write_def $results/route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/route.spef
