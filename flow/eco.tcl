# Timing ECO on the routed database: rounds of repair on the extracted parasitics, each
# routed incrementally and extracted again. A clean design passes through unchanged.

set parasitics {read_parasitics}
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/route.spef
    }
}
source flow/setup.tcl
source flow/hold_mend.tcl
file mkdir $results/reports
foreach report [glob -nocomplain $results/reports/eco_drc*.rpt] {
    file delete $report
}

if {![info exists eco_rounds]} {
    set eco_rounds 2
}
if {![info exists hold_slew_rounds]} {
    set hold_slew_rounds 1
}
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0
}
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 0
}
set block [ord::get_db_block]
set drc_report $results/reports/route_drc.rpt
set written 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    set slew_violations [with_scan_enable_free {sta::max_slew_violation_count}]
    puts [format "round %d: setup %.1f ps, hold %.1f ps, %d slew violations" $round $setup_slack $hold_slack $slew_violations]

    # An ECO mends the last few paths. A miss beyond the set reach goes back to the earlier
    # stages. The router's last violations are routed again in the same round.
    set repair_setup [expr {$setup_slack < $eco_setup_margin && $setup_slack >= -$eco_reach}]
    set repair_hold [expr {$hold_slack < $eco_hold_margin && $hold_slack >= -$eco_reach}]
    set repair_slew [expr {$slew_violations > 0}]
    set reroute [expr {[file size $drc_report] > 0}]
    if {!$repair_setup && !$repair_hold && !$repair_slew && !$reroute} {
        puts [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "eco: nothing to repair" : "eco: beyond the reach of $eco_reach ps"}]
        break
    }

    # Cells that stand are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    global_route -start_incremental
    # The scan enable's leaf nets are kept from repair once built. A clock gate that the
    # tree stage moved away from its leaf can leave one of them too slow: those are freed
    # for this repair.
    if {$repair_slew} {
        set freed {}
        foreach net [$block getNets] {
            if {[string match scan_en_tree_* [$net getName]] && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend freed $net
            }
        }
        with_scan_enable_free {repair_design -slew_margin $slew_margin}
        foreach net $freed {
            $net setDoNotTouch 1
        }
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    }
    if {$repair_hold} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
            -skip_cell_moves {*}$hold_repair_options
        set_dont_use $hold_cells
        # slew after the hold buffers, as at the earlier stages
        for {set slew_round 0} {$slew_round < $hold_slew_rounds} {incr slew_round} {
            with_scan_enable_free {repair_design -slew_margin $slew_margin}
            if {[worst_slack -min] >= $eco_hold_margin} break
            unset_dont_use $hold_cells
            repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
                -skip_cell_moves {*}$hold_repair_options
            set_dont_use $hold_cells
        }
        # what repair leaves, on the branches that have setup room
        if {[worst_slack -min] < $eco_hold_margin} {
            unset_dont_use $hold_cells
            mend_hold $eco_hold_margin $eco_setup_margin [lreverse $hold_cells] 40
            set_dont_use $hold_cells
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    set drc_report $results/reports/eco_drc_$round.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
    check_wiring

    # Extraction drops the router's patches from the database: write it first.
    write_db $::env(OUTPUT)
    set written 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    puts [format "after round %d: setup %.1f ps, hold %.1f ps" $round [worst_slack -max] [worst_slack -min]]
}
if {!$written} {
    write_db $::env(OUTPUT)
}
