# Outline, rows and tracks

source flow/setup.tcl

set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers

write_db $::env(OUTPUT)
