# Flat timing of the top and its tiles, each with its own netlist and parasitics, in one
# mode and one corner. Each corner has a session of its own: with several corners loaded,
# clock latencies and the budgets' reference mix them, and the fast corner's hold then
# reads slow delays, as sign-off, which loads one corner at a time, never does.

set corner $::env(CORNER)
set slow_corner $::env(SLOW_CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
file mkdir $results

# the corner's libraries, as the library set-up made them
define_corners $corner
foreach lib [lsort [glob build/lib/$corner/*.lib]] {
    read_liberty -corner $corner $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# netlists: the block's first, so that the top links to it
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier acd_top

# the corner's parasitics; the block's are read once for each instance
read_spef -corner $corner $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -corner $corner -path $instance $::env(BLOCK_SPEF)
}

# Port budgets count from the registers' mean clock arrival once the tree stands.
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/acd_top.$mode.sdc
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at every corner
set summary [open $results/${mode}_$corner.txt w]
set failures 0
set checks [expr {$corner eq $slow_corner ? {max min} : {min}}]
foreach check $checks {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    report_checks -path_delay $check -group_path_count 20 -digits 1 \
        > $results/${mode}_${corner}_$kind.rpt
    set worst [worst_slack -$check]
    set total [total_negative_slack -$check]
    set line [format "%s %s %s: worst %.1f ps, total %.1f ps" $mode $corner $kind $worst $total]
    if {$worst < 0} {
        incr failures
        set line "FAIL: $line"
    }
    puts $summary $line
    puts $line
}
report_parasitic_annotation -report_unannotated > $results/${mode}_${corner}_annotation.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${mode}_${corner}_electrical.rpt
check_setup -verbose > $results/${mode}_${corner}_check_setup.rpt
close $summary
exit [expr {$failures ? 1 : 0}]
