# Timing, design rules, clocks and utilization of the routed level, in one mode and one
# corner. Each corner has a session of its own, as in sign-off: with several loaded, the
# parasitics and clock latencies of one leak into the other's figures, and the fast
# corner's hold read some 3 ps better at the top than sign-off's. The session of the
# slow corner writes the metrics, with hold the worse of its own and of the fast
# corner's session, which runs first.

set parasitics {read_parasitics}
proc read_parasitics {} {
    read_spef -corner $::corners $::results/final/${::design}_$::corners.spef
}
source flow/setup.tcl
file mkdir $results/reports

if {[llength $corners] != 1} {
    error "report_final.tcl reads one corner a session, not '$corners'"
}
set corner $corners
set hold_prefix $results/reports/final_${mode}_$corner
set prefix $results/reports/final_$mode
if {$corner ne $::env(SETUP_CORNER)} {
    # a hold corner: its paths and figures alone
    report_checks -path_delay min -group_path_count 10 -digits 1 > ${hold_prefix}_hold.rpt
    report_checks -path_delay min -group_path_count 500 -format end > ${hold_prefix}_hold_ends.rpt
    report_clock_skew -hold > ${hold_prefix}_clock_skew.rpt
    set metrics [open ${hold_prefix}_metrics.txt w]
    foreach {name value} [list \
        hold_wns_ps [format %.1f [worst_slack -min]] \
        hold_tns_ps [format %.1f [total_negative_slack -min]] \
        hold_violations [sta::endpoint_violation_count min]] {
        puts $metrics "$name $value"
        puts "$name $value"
    }
    close $metrics
    exit
}

check_setup -verbose > ${prefix}_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > ${prefix}_setup.rpt
report_checks -path_delay max -group_path_count 500 -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${hold_prefix}_hold.rpt
report_checks -path_delay min -group_path_count 500 -format end > ${hold_prefix}_hold_ends.rpt
with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    set slew_violations [sta::max_slew_violation_count]
}
report_clock_skew > ${prefix}_clock_skew.rpt
report_clock_skew -hold > ${hold_prefix}_clock_skew.rpt
write_sdc $results/final/$design.$mode.sdc

# hold: the worse of this corner and each hold corner's own session
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_violations [sta::endpoint_violation_count min]
foreach other $::env(HOLD_CORNERS) {
    set file [open $results/reports/final_${mode}_${other}_metrics.txt]
    set values [dict create {*}[read $file]]
    close $file
    foreach key {hold_wns_ps hold_tns_ps hold_violations} {
        if {![dict exists $values $key]} {
            error "final_${mode}_${other}_metrics.txt has no $key"
        }
    }
    set hold_wns [expr {min($hold_wns, [dict get $values hold_wns_ps])}]
    set hold_tns [expr {min($hold_tns, [dict get $values hold_tns_ps])}]
    set hold_violations [expr {max($hold_violations, [dict get $values hold_violations])}]
}

# Endpoints that check_setup lists as unconstrained
proc unconstrained {report} {
    set file [open $report]
    set count 0
    set inside 0
    foreach line [split [read $file] "\n"] {
        if {[regexp -nocase {unconstrained} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s+\S} $line]} {
            incr count
        } else {
            set inside 0
        }
    }
    close $file
    return $count
}

# Utilization as the project counts it: standard cells, without taps, fill and decap,
# over the core less the macros and their halos.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set free [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set cells 0
set vts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set free [expr {$free - ([$box dx] / $dbu + 2 * $macro_halo_x) * ([$box dy] / $dbu + 2 * $macro_halo_y)}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        incr cells
        regexp {_([A-Z]+)$} [$master getName] -> vt
        dict incr vts $vt
    }
}

# The router's violations, from the last report written after the stage's input. A report
# is written before its stage's database, so it is compared with the database it started
# from. With no such report the count stays unknown, which fails the flow check.
set violations unknown
set reports [list route_drc.rpt global_route.odb]
foreach report [lsort -dictionary [glob -nocomplain -tails -directory $results/reports eco_drc_*.rpt]] {
    lappend reports $report route.odb
}
foreach {report start} $reports {
    set report $results/reports/$report
    if {[file exists $report] && [file mtime $report] >= [file mtime $results/$start]} {
        set file [open $report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
}

# macros inside the die, on the manufacturing grid and clear of each other
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax]
        || [$box yMax] > [$die yMax] || ($grid > 1 && ($x % $grid || $y % $grid))} {
        incr illegal
    }
    foreach other $macros {
        set edge [$other getBBox]
        if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
            incr illegal
        }
    }
    lappend macros $inst
}

# supply pins on no net, and signal nets with more than one pin and no wire
set unconnected 0
set unrouted 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# clock latency at the registers, at the setup corner
set latencies [dict values [dict get [::clock_arrival::sinks core_clk] $corner]]
set metrics [open ${prefix}_metrics.txt w]
foreach {name value} [list \
    setup_wns_ps [format %.1f [worst_slack -max]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]] \
    setup_violations [sta::endpoint_violation_count max] \
    hold_wns_ps [format %.1f $hold_wns] \
    hold_tns_ps [format %.1f $hold_tns] \
    hold_violations $hold_violations \
    slew_violations $slew_violations \
    unconstrained_endpoints [unconstrained ${prefix}_check_setup.rpt] \
    illegal_macros $illegal \
    unconnected_supply_pins $unconnected \
    unrouted_nets $unrouted \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100 * $cell_area / $free}]] \
    vt_mix [join [lmap {vt count} $vts {string cat $vt: $count}] ,] \
    clock_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$latencies]] \
    clock_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$latencies]] \
    router_violations $violations] {
    puts $metrics "$name $value"
    puts "$name $value"
}
close $metrics
