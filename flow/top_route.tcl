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
# the extracted parasitics, each tile's clock pin may move one level up the tree, past the
# buffer that drives it, to be clocked earlier, or behind one more buffer, to be clocked
# later. A move is made where it raises the lesser of two figures, the worst setup slack of
# the paths that the tile launches and of those that it captures, by the move's expected
# size. A tile that moved keeps its new place. Only the engine ports' paths count: they run
# through a port buffer that repair keeps, so nothing but the clock can mend them, while the
# ECO after this stage repairs the spine's paths.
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

set moved {}
for {set round 1} {$round <= $tile_trim_rounds} {incr round} {
    set moves {}
    foreach name $tile_instances {
        set launch [worst_tile_slack $name output]
        set capture [worst_tile_slack $name input]
        set now [expr {min($launch, $capture)}]
        set earlier [expr {min($launch + $tile_trim_pass_gain, $capture - $tile_trim_pass_gain)}]
        set later [expr {min($launch - $tile_trim_buffer_delay, $capture + $tile_trim_buffer_delay)}]
        set move none
        if {$name ni $moved && $earlier > $now && $earlier >= $later} {
            set move earlier
        } elseif {$name ni $moved && $later > $now} {
            set move later
        }
        puts [format "trim round %d: %s launches at %.1f ps, captures at %.1f ps, move %s" \
            $round $name $launch $capture $move]
        if {$move ne "none"} {
            lappend moves $name $move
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
    foreach {name move} $moves {
        set inst [$block findInst $name]
        set pin [$inst findITerm core_clk]
        set net [$pin getNet]
        if {$move eq "earlier"} {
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
        } else {
            destroy_wire $net
            set box [$pin getBBox]
            insert_buffer -buffer_cell $tile_trim_buffer -load_pins [list $name/core_clk] \
                -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
                -buffer_name tile_clock_trim -net_name tile_clock_trim
        }
        lappend moved $name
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
    puts [format "trimmed: %s launches at %.1f ps, captures at %.1f ps" $name \
        [worst_tile_slack $name output] [worst_tile_slack $name input]]
}
