# Global routing, then repair on the routed estimates. A few gcell edges left short of
# tracks are passed on to the detailed router, whose violations are the measure.

set parasitics {estimate_parasitics -placement}
source flow/setup.tcl
file mkdir $results/reports

set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# constraints again: port budgets count from the registers' mean arrival on these routes
read_sdc [set sdc_$mode]

# repair at both corners on the routes, which are updated where cells changed
global_route -start_incremental
hook global_route

# Hard blocks' clock pins again: the routed clock wires are slower than the tree's estimate,
# and not alike across the die.
if {[llength $hard_blocks]} {
    source flow/clocks.tcl
    balance_block_clocks [lindex $corners 0] {estimate_parasitics -global_routing}
}

with_scan_enable_free {repair_design -slew_margin $slew_margin}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use $hold_cells

# Hold buffers are the weakest cells and can be left driving a long wire. Slew is repaired
# again after them, and hold once more only where that broke it.
if {[info exists hold_slew_rounds]} {
    for {set round 0} {$round < $hold_slew_rounds} {incr round} {
        with_scan_enable_free {repair_design -slew_margin $slew_margin}
        if {[worst_slack -min] >= 0} break
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
        set_dont_use $hold_cells
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
read_sdc [set sdc_$mode]
report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 5 -format end
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 5 -format end
puts "global route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $::env(OUTPUT)
