# Top outline, rows and tracks: two rows of four tiles, the spine between them, and a
# column on the west and east sides

source flow/setup.tcl

set tile_master [[ord::get_db] findMaster acd_tile]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

set die_width [expr {2 * $side_column + 4 * $tile_width + 3 * $tile_channel}]
set die_height [expr {2 * $edge_margin + 2 * $tile_height + $spine_height}]
puts [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers

write_db $::env(OUTPUT)
