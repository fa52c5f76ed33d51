# Top pins: each engine port straight over its tile's pin on the die edge, the bypass bus in
# on the west and out on the east, and descriptors, completions, ring, clocks, reset and scan
# on the west edge beside the spine

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] yMax] / $dbu}]

set engine_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^eng([0-7])_(.*)$} $name -> tile rest]} continue
    set inst [$block findInst [lindex $tile_instances $tile]]
    set box [[$inst findITerm eng_$rest] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {$tile < 4 ? $die_height : 0}]
    place_pin -pin_name $name -layer $engine_pin_layer -location [list $x $y] -force_to_die_boundary
    incr engine_pins
}
puts "engine pins placed over their tiles: $engine_pins"

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set tile_height [expr {[[[ord::get_db] findMaster acd_tile] getHeight] / $dbu}]
set spine_y0 [expr {$edge_margin + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set west_in [port_names $west_edge_inputs]
set east_out [port_names $east_edge_outputs]
set others {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![string match eng* $name] && $name ni $west_in && $name ni $east_out} {
        lappend others $name
    }
}
set_io_pin_constraint -pin_names $others -region left:$spine_y0-$spine_y1

# The bypass bus: bit k enters on the west edge and leaves on the east edge at one height,
# over the south tile row for the lower half of the bits and the north row for the upper
# half, so that each bit's stages and repeaters line up along one M6 track. The bits keep
# clear of the tile rows' spine edges, where the spine's own wires spill onto M6 and
# pushed the nearest hops round detours.
set west_in [lsort -dictionary $west_in]
set east_out [lsort -dictionary $east_out]
set half [expr {[llength $west_in] / 2}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set bit 0
foreach input $west_in output $east_out {
    set span [expr {$tile_height - $bypass_spine_clearance}]
    set row_y0 [expr {$bit < $half ? $edge_margin : $spine_y1 + $bypass_spine_clearance}]
    set slot [expr {$bit % $half}]
    set y [expr {$row_y0 + ($slot + 0.5) * $span / $half}]
    set y [expr {$bypass_pin_offset + round(($y - $bypass_pin_offset) / $bypass_pin_pitch) * $bypass_pin_pitch}]
    place_pin -pin_name $input -layer $bypass_pin_layer -location [list 0 $y] -pin_size $bypass_pin_size -force_to_die_boundary
    place_pin -pin_name $output -layer $bypass_pin_layer -location [list $die_width $y] -pin_size $bypass_pin_size -force_to_die_boundary
    incr bit
}
puts "bypass pins placed: [llength $west_in] in, [llength $east_out] out"

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 \
    -min_distance 2 -min_distance_in_tracks

write_db $::env(OUTPUT)
