# Timing, design rules and utilization at placement

source flow/setup.tcl
file mkdir $results/reports
estimate_parasitics -placement

set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
set prefix $results/reports/place_$mode
check_setup -verbose > ${prefix}_check_setup.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > ${prefix}_setup.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 200 -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# Utilization as the project counts it: standard cells, without taps, fill and decap,
# over the core less the macros and their halos.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set free [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set cells 0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set free [expr {$free - ([$box dx] / $dbu + 2 * $macro_halo_x) * ([$box dy] / $dbu + 2 * $macro_halo_y)}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {^(SDFH|DFF)} [$master getName]]} {
            incr registers
        }
    }
}

# congestion from a trial global route, which is not kept
set overflow {}
if {$mode eq "func"} {
    set_routing_layers -signal $routing_layers -clock $clock_layers
    file delete $results/reports/place_congestion.rpt
    global_route -allow_congestion -verbose -congestion_report_file $results/reports/place_congestion.rpt
    set edges 0
    if {[file exists $results/reports/place_congestion.rpt]} {
        set report [open $results/reports/place_congestion.rpt]
        set edges [regexp -all {violation type} [read $report]]
        close $report
    }
    set overflow [list congested_gcell_edges $edges]
}

set metrics [open ${prefix}_metrics.txt w]
foreach {name value} [concat [list \
    setup_wns_ps [format %.1f [worst_slack -max]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ps [format %.1f [worst_slack -min]] \
    cells $cells \
    registers $registers \
    cell_area_um2 [format %.1f $cell_area] \
    free_area_um2 [format %.1f $free] \
    utilization_pct [format %.1f [expr {100 * $cell_area / $free}]]] $overflow] {
    puts $metrics "$name $value"
    puts "$name $value"
}
close $metrics
