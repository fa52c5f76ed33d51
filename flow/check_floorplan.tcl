# Holds a placed level and the flow's settings to the floorplan and scan targets:
# utilization, keep-outs, pin sides, macro orientation, scan chains and layers.
# Exits with 1 when any check fails, after listing them all.

set design $::env(DESIGN)
set results $::env(RESULTS)
source flow/config/$design.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set failures 0

proc check {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

# A target that stands in signoff/pending under its key is reported as a listed miss.
set pending_keys {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        lappend pending_keys [lindex [split [string trim $line]] 0]
    }
}
proc target {key ok text} {
    if {$ok} {
        puts "pass: $text"
    } elseif {$key in $::pending_keys} {
        puts "listed miss ($key): $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / $::dbu}
}

# the limits' layers, as the specification gives them
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer = "(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer
proc level {layer} {
    string range $layer 1 end
}

# macros, standard cells and their keep-outs
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}

set unplaced 0
set in_halo 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $macro_halo_x * $dbu && [$box xMin] < [$keep xMax] + $macro_halo_x * $dbu
            && [$box yMax] > [$keep yMin] - $macro_halo_y * $dbu && [$box yMin] < [$keep yMax] + $macro_halo_y * $dbu} {
            incr in_halo
        }
    }
}
check [expr {$unplaced == 0}] "every cell placed ($unplaced unplaced)"
check [expr {$in_halo == 0}] "no cell within $macro_halo_x x $macro_halo_y um of a macro ($in_halo found)"

# utilization: cells over the core less the macros and their halos
set core [$block getCoreArea]
set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach macro $macros {
    set box [$macro getBBox]
    set free [expr {$free - ([microns [$box dx]] + 2 * $macro_halo_x) * ([microns [$box dy]] + 2 * $macro_halo_y)}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / $free}]
if {$design eq "acd_tile"} {
    # Placement sits a few points under the routed figure, since the tree and repair add cells.
    target tile-utilization [expr {$utilization <= 62.0 && $utilization >= 52.0}] \
        [format "placed utilization %.1f%% lies between 52%% and the routed target of 62%%" $utilization]
} else {
    puts [format "note: placed utilization %.1f%% (the target binds the tile only)" $utilization]
}

# macro orientation and order
if {$design eq "acd_tile"} {
    check [expr {[llength $macros] == 8}] "eight SRAM macros ([llength $macros])"
    set row {}
    foreach macro $macros {
        lappend row [list [$macro getName] [[$macro getBBox] xMin] [$macro getOrient] [[$macro getBBox] yMin]]
    }
    set row [lsort -integer -index 1 $row]
    set orients [lmap macro $row {lindex $macro 2}]
    check [expr {$orients eq {MY R0 MY R0 MY R0 MY R0}}] "macros face each other in pairs, west to east: $orients"
    check [expr {[llength [lsort -unique [lmap macro $row {lindex $macro 3}]]] == 1}] "macros stand in one row"
} else {
    set expected {}
    foreach name $tile_instances {
        set index [lsearch $tile_instances $name]
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set north [expr {[microns [$box yMin]] > $die_height / 2}]
        if {$index < 4} {
            check [expr {$north && [$inst getOrient] eq "R0"}] "$name in the north row, R0 ([$inst getOrient])"
        } else {
            check [expr {!$north && [$inst getOrient] eq "MX"}] "$name in the south row, MX ([$inst getOrient])"
        }
        if {$index % 4 > 0} {
            set west [$block findInst [lindex $tile_instances [expr {$index - 1}]]]
            set gap [microns [expr {[$box xMin] - [[$west getBBox] xMax]}]]
            check [expr {$gap > 0 && $gap <= 12.0}] [format "$name east of its neighbour, channel %.3f um (at most 12)" $gap]
        }
    }
    # the specification's outline is about 2.7 : 1, read here as within 5%
    set ratio [expr {$die_width / $die_height}]
    check [expr {abs($ratio / 2.7 - 1) <= 0.05}] [format "outline %.1f x %.1f um, %.2f : 1 (2.7 : 1 within 5%%)" $die_width $die_height $ratio]
}

# pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$y1 >= $::die_height - 0.001} {
        return north
    } elseif {$y0 <= 0.001} {
        return south
    } elseif {$x0 <= 0.001} {
        return west
    } elseif {$x1 >= $::die_width - 0.001} {
        return east
    }
    return inside
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set at [side $bterm]
    incr pins
    if {$design eq "acd_tile"} {
        set want [expr {[string match eng_* $name] ? "north" : "south"}]
    } elseif {[regexp {^eng([0-7])_} $name -> tile]} {
        set want [expr {$tile < 4 ? "north" : "south"}]
        set box [[$block findInst [lindex $tile_instances $tile]] getBBox]
        set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            set want "over [lindex $tile_instances $tile]"
        }
    } elseif {[string match byp_out* $name]} {
        set want east
    } else {
        set want west
    }
    if {$at ne $want} {
        lappend misplaced "$name $at"
    }
}
check [expr {[llength $misplaced] == 0}] "$pins pins on their edges ([llength $misplaced] not, such as [lrange $misplaced 0 2])"

# layers: the flow's settings and what the layout holds
regexp {M([0-9])-M([0-9])} $routing_layers -> low high
check [expr {$high <= [level $top_layer]}] "signal routing up to M$high, within $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set limit [expr {[$bterm getSigType] eq "SIGNAL" ? [level $top_layer] : [level $top_supply_layer]}]
            if {[level $layer] > $limit} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "pins within their layers ([llength $high_pins] above, such as [lrange $high_pins 0 2])"

# supply straps: the tile's end on M5, the top's have nothing on M6 and M7 but via stacks
set strap_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set long [expr {max([$box dx], [$box dy]) > 4 * min([$box dx], [$box dy]) && max([$box dx], [$box dy]) > 2.0 * $dbu}]
            if {$long} {
                dict set strap_layers $layer 1
            }
        }
    }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$design eq "acd_tile"} {
    check [expr {$strap_layers eq {M1 M2 M5}}] "supply rails and straps on M1, M2 and M5 ($strap_layers)"
} else {
    check [expr {$strap_layers eq {M1 M2 M5 M8 M9}}] "supply straps on M1, M2, M5, M8 and M9, none on M6 or M7 ($strap_layers)"
}

# scan chains: traced from each scan_in through SI and QN to its scan_out
source flow/scan.tcl
set registers 0
foreach inst $cells {
    if {[is_register $inst]} {
        incr registers
    }
}
# the next scan input on a net, behind any buffers that repairs put on the way
proc next_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                return $iterm
            }
            if {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$port in [$net getBTerms]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}
set expected_chains [expr {$design eq "acd_tile" ? $core_chains + $ring_chains : $core_chains + 1}]
set chained 0
set bad_chains {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set net [input_net scan_in\[$chain\]]
    set domains {}
    set last NULL
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        if {[reaches_port $net [$block findBTerm scan_out\[$chain\]]]} {
            set ended 1
            break
        }
        set load [next_load $net]
        if {$load eq "NULL"} break
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {scan_in\[([0-9]+)\]} [[$load getMTerm] getName] -> inner
            set net [[$inst findITerm scan_out\[$inner\]] getNet]
            lappend domains [$inst getName]
            continue
        }
        dict set seen [$inst getName] 1
        lappend domains [clock_source $inst]
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    set clocks [lsort -unique [lsearch -all -inline -not -glob $domains u_tile*]]
    set ok [expr {$ended && [llength $clocks] == 1}]
    if {$design eq "acd_top"} {
        set tiles [lsearch -all -inline -glob $domains u_tile*]
        set row [expr {$chain < 8 ? [lrange $tile_instances 0 3] : [lrange $tile_instances 4 7]}]
        if {$chain == $core_chains} {
            set row [concat [lrange $tile_instances 0 3] [lreverse [lrange $tile_instances 4 7]]]
        }
        if {[lsort $tiles] ne [lsort $row] || ($chain == $core_chains && $tiles ne $row)} {
            set ok 0
        }
    }
    if {$ok && $last ne "NULL" && [first_stage $last [lindex $clocks 0]]} {
        set ok 0
    }
    if {!$ok} {
        lappend bad_chains $chain
    }
    incr chained $length
}
check [expr {[llength $bad_chains] == 0}] \
    "$expected_chains scan chains from scan_in to scan_out, one clock each, none ending on a synchronizer's first stage (failing: $bad_chains)"
check [expr {$chained == $registers}] "every scan register on a chain ($chained of $registers)"
if {$design eq "acd_top"} {
    set tile_links 0
    foreach inst $macros {
        for {set chain 0} {$chain <= $tile_core_chains} {incr chain} {
            if {[[$inst findITerm scan_in\[$chain\]] getNet] ne "NULL" && [[$inst findITerm scan_out\[$chain\]] getNet] ne "NULL"} {
                incr tile_links
            }
        }
    }
    check [expr {$tile_links == 8 * ($tile_core_chains + 1)}] "every tile chain joined at the top ($tile_links of [expr {8 * ($tile_core_chains + 1)}])"
}

if {$failures} {
    puts "$design: $failures floorplan checks failed"
    exit 1
}
puts "$design: floorplan checks pass"
