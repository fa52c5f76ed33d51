# Views of a routed level: the LEF abstract, or the timing model of one corner.
# A model is written in a session with that corner alone, from constraints without the
# outside drivers, which it would otherwise count into every arc.

set timing_view 1
set parasitics {read_parasitics}
proc read_parasitics {} {
    read_spef $::results/final/${::design}_${::corners}.spef
}
source flow/setup.tcl

set corner [string toupper $corners]
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
} else {
    write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib

    # The model gives the latest register's clock latency. The top clocks its own registers
    # at the registers' mean arrival in here, which this file keeps for each clock.
    set file [open $results/views/${design}_$corner.clock w]
    foreach clock [all_clocks] {
        puts $file "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
    }
    close $file
}
