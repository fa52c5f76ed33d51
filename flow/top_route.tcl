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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
write_spef $results/route.spef

# Tile clock trim. The tree can place a tile's registers only to within some 20 ps of
# where they belong, and the routed top moves them by 28 to 45 ps from the estimate. On
# the extracted parasitics, each tile's clock pin may make one of the moves that the
# configuration lists: pass the buffer that drives it, to be clocked earlier, put a buffer
# in front of it, to be clocked later, or both, for a small step. A move is made where it
# raises the lesser of two figures, the worst setup slack of the paths that the tile
# launches and of those that it captures, by at least the set threshold, counting each
# move at its listed size. Only the engine ports' paths count: they run through a port
# buffer that repair keeps, so nothing but the clock can mend them, while the ECO after
# this stage repairs the spine's paths. Each round is routed and extracted again, so a
# later round judges the moves of the earlier ones by their real effect.
read_sdc [set sdc_$mode]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc worst_tile_slack {inst direction} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == $direction"] {
        if {![string match eng_* [get_property $pin lib_pin_name]]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc pin_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Once a tile's engine paths keep the set floor of slack, a move may instead bring its
# registers nearer the top's own, at their mean arrivals, since the flat timing of both
# levels counts the port budgets from the mean of all registers.
source flow/clocks.tcl
set setup_corner [lindex $corners 0]
proc tile_clock_offset {name} {
    set file [open build/acd_tile/views/acd_tile_[string toupper $::setup_corner].clock]
    set latency [dict get [read $file] core_clk]
    close $file
    set target [expr {[mean_clock_arrival core_clk $::setup_corner] - $latency}]
    return [expr {[late_arrival $name/core_clk $::setup_corner core_clk] - $target}]
}

set trim_count 0
for {set round 1} {$round <= $tile_trim_rounds} {incr round} {
    set moves {}
    foreach name $tile_instances {
        set launch [worst_tile_slack $name output]
        set capture [worst_tile_slack $name input]
        set offset [tile_clock_offset $name]
        set now [expr {min($launch, $capture)}]
        set best none
        if {$now < $tile_trim_floor} {
            set best_figure [expr {$now + $tile_trim_threshold}]
            foreach {move pass cell delay} $tile_trim_moves {
                set figure [expr {min($launch - $delay, $capture + $delay)}]
                if {$figure >= $best_figure} {
                    set best $move
                    set best_figure $figure
                }
            }
        } else {
            set best_error [expr {abs($offset) - $tile_trim_threshold}]
            foreach {move pass cell delay} $tile_trim_moves {
                set figure [expr {min($launch - $delay, $capture + $delay)}]
                set error [expr {abs($offset + $delay)}]
                if {$figure >= $tile_trim_floor && $error <= $best_error} {
                    set best $move
                    set best_error $error
                }
            }
        }
        puts [format "trim round %d: %s launches at %.1f ps, captures at %.1f ps, registers %+.1f ps from the top's, move %s" \
            $round $name $launch $capture $offset $best]
        if {$best ne "none"} {
            set index [lsearch -exact $tile_trim_moves $best]
            lappend moves $name {*}[lrange $tile_trim_moves [expr {$index + 1}] [expr {$index + 2}]]
        }
    }
    if {![llength $moves]} {
        break
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked [$inst getName]
        }
    }
    global_route -start_incremental
    foreach {name pass cell} $moves {
        set inst [$block findInst $name]
        set pin [$inst findITerm core_clk]
        set net [$pin getNet]
        if {$pass} {
            set driver [pin_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                puts "trim: $name has no buffer to pass"
                continue
            }
            set upper [[$driver findITerm A] getNet]
            destroy_wire $net
            destroy_wire $upper
            $pin disconnect
            $pin connect $upper
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
            set net $upper
        }
        if {$cell ne ""} {
            destroy_wire $net
            set box [$pin getBBox]
            incr trim_count
            insert_buffer -buffer_cell $cell -load_pins [list $name/core_clk] \
                -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
                -buffer_name tile_clock_trim_$trim_count -net_name tile_clock_trim_$trim_count
        }
    }
    set locked [lmap name $locked {$block findInst $name}]
    set locked [lsearch -all -inline -not -exact $locked NULL]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter $route_iterations \
        -droute_time_limit $route_time_limit
    check_wiring
    write_db $::env(OUTPUT)
    write_def $results/route.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
    write_spef $results/route.spef
    read_sdc [set sdc_$mode]
}
foreach name $tile_instances {
    puts [format "trimmed: %s launches at %.1f ps, captures at %.1f ps, registers %+.1f ps from the top's" $name \
        [worst_tile_slack $name output] [worst_tile_slack $name input] [tile_clock_offset $name]]
}
