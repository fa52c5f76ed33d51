# Tiles: u_tile0 to u_tile3 in the north row (R0) and u_tile4 to u_tile7 in the south row,
# mirrored about x, west to east, so that every tile has its engine edge on the die edge and
# its spine edge on the spine. Then the bypass stages get regions.

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_pattern} {
        lappend tiles [$inst getName]
    }
}
if {[lsort $tiles] ne [lsort $tile_instances]} {
    error "tiles found: $tiles"
}
set master [[$block findInst [lindex $tile_instances 0]] getMaster]
set tile_width [expr {[$master getWidth] / $dbu}]
set tile_height [expr {[$master getHeight] / $dbu}]

set south_y $edge_margin
set north_y [expr {$edge_margin + $tile_height + $spine_height}]
foreach name $tile_instances {
    set index [lsearch $tile_instances $name]
    set column [expr {$index % 4}]
    set x [expr {$side_column + $column * ($tile_width + $tile_channel)}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
    }
}

# The bypass stages are held to regions. The placer keeps every other cell out of a
# region, so a region is sized to its group. Names are matched without the database's escapes.
proc members {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $plain]} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} {
        error "no instance matches $patterns"
    }
    return $found
}

proc area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $total
}

proc region {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    foreach inst $insts {
        $region addInst $inst
    }
    puts [format "region %s: %d instances in %.1f x %.1f um" $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# The bypass bus crosses the die in three hops of about 390 um: its first stage fills the
# west column, its second stands at the centre of the spine and its third fills the east column.
set spine_y0 [expr {$edge_margin + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set top_y [expr {$die_height - $core_margin}]
region bypass_west [list $core_margin $core_margin [expr {$side_column - $macro_halo_x}] $top_y] \
    [members {^u_bypass\.west_q}]
region bypass_east [list [expr {$die_width - $side_column + $macro_halo_x}] $core_margin [expr {$die_width - $core_margin}] $top_y] \
    [members {^u_bypass\.east_q}]
set centre [members {^u_bypass\.centre_q}]
set half_height [expr {[area $centre] / $region_density / $centre_width / 2}]
region bypass_centre [list [expr {($die_width - $centre_width) / 2}] [expr {$spine_middle - $half_height}] \
    [expr {($die_width + $centre_width) / 2}] [expr {$spine_middle + $half_height}]] $centre

# The crossbar captures each producer's beat next to its tile and drives each consumer from an
# output register next to its tile: the capture registers stand along the tile's transmit
# pins and the output registers along its receive pins, in the spine beside the tile. Left
# free, the placer pulls both to the centre, and the tile's own budget of the spine edge
# then holds the wire across half the die.
proc pin_span {inst pattern} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
}

foreach name $tile_instances {
    set index [lsearch $tile_instances $name]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach {kind pins patterns} [list \
        capture xbar_tx_* [list "^u_xbar\\.g_capture\\\[$index\\\]\\." "^u_xbar\\.route_q\\\[$index\\\]"] \
        output xbar_rx_* [list "^u_xbar\\.g_output\\\[$index\\\]\\." "^u_xbar\\.rx_valid\\\[$index\\\]"]] {
        lassign [pin_span $inst $pins] x0 x1
        set group [members $patterns]
        set height [expr {[area $group] / $region_density / ($x1 - $x0)}]
        if {$index < 4} {
            set y1 [expr {[$box yMin] / $dbu - $macro_halo_y}]
            set y0 [expr {$y1 - $height}]
        } else {
            set y0 [expr {[$box yMax] / $dbu + $macro_halo_y}]
            set y1 [expr {$y0 + $height}]
        }
        region xbar_${kind}_$index [list $x0 $y0 $x1 $y1] $group
    }
}

write_db $::env(OUTPUT)
