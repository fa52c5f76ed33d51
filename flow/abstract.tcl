# The tile's views for the top: the LEF abstract, or the timing model of one corner.
# A model is written in a session with that corner alone, from constraints without the
# outside drivers, which it would otherwise count into every arc.

set timing_view 1
source flow/setup.tcl

set corner [string toupper $corners]
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
} else {
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
}
