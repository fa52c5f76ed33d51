# Tile macros: the eight bank halves in one row across the middle, as four face-to-face
# pairs, each with a pin channel between its two halves

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# banks in name order, so that the two halves of a bank form a pair
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $macro_pattern [[$inst getMaster] getName]]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
    error "expected 8 SRAM macros, found [llength $macros]"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# on the M4 track pitch, so that the SRAM pins sit on tracks
set free_height [expr {$core_y1 - $core_y0 - $macro_height}]
set row_y [expr {round(($core_y0 + $spine_share * $free_height) / 0.048) * 0.048}]

# Pairs stand flush with the core's west and east edges; what width is left goes to the pin channels.
set channel [expr {($core_x1 - $core_x0 - 8 * $macro_width - 3 * $pair_gap) / 4.0}]
puts [format "macro row at y %.3f, pin channels %.3f um" $row_y $channel]
set x $core_x0
foreach {left right} $macros {
    set left_x [expr {round($x / 0.054) * 0.054}]
    set right_x [expr {round(($x + $macro_width + $channel) / 0.054) * 0.054}]
    place_macro -macro_name $left -location [list $left_x $row_y] -orientation MY -exact
    place_macro -macro_name $right -location [list $right_x $row_y] -orientation R0 -exact

    # The channel carries the SRAM pins' wires and has no horizontal track past the macros,
    # so the placer is kept out of it: a cell there would reach sideways round the macros.
    set blockage [odb::dbBlockage_create $block [expr {round(($left_x + $macro_width + $macro_halo_x) * $dbu)}] \
        [expr {round($row_y * $dbu)}] [expr {round(($right_x - $macro_halo_x) * $dbu)}] \
        [expr {round(($row_y + $macro_height) * $dbu)}]]
    $blockage setSoft
    set x [expr {$x + 2 * $macro_width + $channel + $pair_gap}]
}

write_db $::env(OUTPUT)
