# Timing ECO on the routed database: one round of repair on the extracted parasitics,
# routed incrementally. A clean design passes through unchanged.

set parasitics {read_parasitics}
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/route.spef
    }
}
source flow/setup.tcl
file mkdir $results/reports

set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
# An ECO mends the last few paths. A miss beyond the set reach goes back to the earlier
# stages, and the database passes through unchanged.
set repair_setup [expr {$setup_slack < 0 && $setup_slack >= -$eco_reach}]
set repair_hold [expr {$hold_slack < 0 && $hold_slack >= -$eco_reach}]
set slew_violations [sta::max_slew_violation_count]
set repair_slew [expr {$slew_violations > 0}]
puts "routed: $slew_violations slew violations"
# The router's last violations are routed again in the same round.
set reroute [expr {[file size $results/reports/route_drc.rpt] > 0}]
if {!$repair_setup && !$repair_hold && !$repair_slew && !$reroute} {
    puts [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "eco: nothing to repair" : "eco: beyond the reach of $eco_reach ps"}]
    write_db $::env(OUTPUT)
    exit
}

# Cells that stand are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
global_route -start_incremental
if {$repair_slew} {
    repair_design -slew_margin $slew_margin
}
if {$repair_setup} {
    repair_timing -setup -skip_cell_moves
}
if {$repair_hold} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent -skip_cell_moves
    set_dont_use $hold_cells
    # slew after the hold buffers, as at the earlier stages
    if {[info exists hold_slew_rounds]} {
        for {set round 0} {$round < $hold_slew_rounds} {incr round} {
            repair_design -slew_margin $slew_margin
            if {[worst_slack -min] >= 0} break
            unset_dont_use $hold_cells
            repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent -skip_cell_moves
            set_dont_use $hold_cells
        }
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
detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter $route_iterations
check_wiring

# Extraction drops the router's patches from the database: write it first.
write_db $::env(OUTPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "after the ECO: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
