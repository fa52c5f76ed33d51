# Tiles: u_tile0 to u_tile3 in the north row (R0) and u_tile4 to u_tile7 in the south row,
# mirrored about x, west to east, so that every tile has its engine edge on the die edge and
# its spine edge on the spine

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

write_db $::env(OUTPUT)
