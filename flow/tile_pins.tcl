# Tile pins: engine streams on the engine edge (north), everything else on the spine edge (south)

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The engine's stream in over the west half, the stream out over the east half.
set engine_in [port_names $engine_edge_inputs]
set engine_out [port_names $engine_edge_outputs]
set half [expr {$width / 2}]
set_io_pin_constraint -pin_names $engine_in -region top:0-$half
set_io_pin_constraint -pin_names $engine_out -region top:$half-$width

# Transmit bus toward the west, receive bus toward the east, the control, ring, clocks,
# resets and scan between them.
set spine_tx [port_names $spine_west]
set spine_rx [port_names $spine_east]
set others {}
foreach port [all_inputs] {
    lappend others [get_full_name $port]
}
foreach port [all_outputs] {
    lappend others [get_full_name $port]
}
set spine_middle {}
foreach name $others {
    if {$name ni $engine_in && $name ni $engine_out && $name ni $spine_tx && $name ni $spine_rx} {
        lappend spine_middle $name
    }
}
set west_end [expr {0.38 * $width}]
set east_start [expr {0.62 * $width}]
set_io_pin_constraint -pin_names $spine_tx -region bottom:0-$west_end
set_io_pin_constraint -pin_names $spine_middle -region bottom:$west_end-$east_start
set_io_pin_constraint -pin_names $spine_rx -region bottom:$east_start-$width

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUTPUT)
