# Clock trees, then repair with propagated clocks at both corners

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock gates next to their registers
# A gate left beside its enable logic reaches registers on the far side of the macro row
# through a long subtree, so it is clocked well before them and its gating check fails.
# Each gate moves to the median place of its registers, which lies among the larger group.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}
detailed_placement

# Macros whose clock pins are hung on the register tree once it stands. Built as sinks,
# they would get a tree of their own, clocked far from the registers that talk to them.
set hung_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || 1 ni [lmap pattern $hung_clock_macros {string match $pattern [$master getName]}]} continue
    set iterm [$inst findITerm $hung_clock_pin]
    lappend hung_pins $iterm [$iterm getNet]
    $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains again, in the order of the clock leaves. Neighbours on a chain from
# different branches of the tree would need hold buffers on nearly every scan input.
source flow/scan.tcl
set headers {}
set listing [open $results/scan_chains_placed.txt]
foreach line [split [read $listing] "\n"] {
    if {[string match "chain *" $line]} {
        lappend headers $line
    }
}
close $listing
set listing [open $results/scan_chains.txt w]
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    puts $listing [lindex $headers $index]
    foreach run [chain_runs $index] {
        lassign $run source registers sink
        if {![llength $registers]} continue
        set chain [lmap inst [leaf_order $registers $scan_leaf_window] {list $inst}]
        set chain [end_clear $chain [clock_source [lindex $registers 0]]]
        stitch $source $chain $sink
        foreach register $chain {
            puts $listing "  [[lindex $register 0] getName]"
        }
    }
}
close $listing
estimate_parasitics -placement

# Hang each macro on the ungated net of its clock whose arrival, through one buffer of its
# own beside the pin, lands nearest the registers' mean arrival less the set advance. The
# buffer's delay is guessed first, then taken from the last try.
proc ungated {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc late_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} {
        return $late
    }
    return ""
}

set setup_corner [lindex $corners 0]
set ::clock_tree_built 1
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [ungated [[$inst findITerm Y] getNet]]} {
        lappend taps $inst
    }
}
foreach {iterm net} $hung_pins {
    set clock [$net getName]
    set target [expr {[mean_clock_arrival $clock $setup_corner] - $macro_clock_advance}]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [[$iterm getInst] getName]/$hung_clock_pin
    set buffer_delay $macro_clock_buffer_delay
    for {set round 0} {$round < 3} {incr round} {
        set best $net
        set best_cost ""
        set best_arrival 0
        foreach inst $taps {
            set arrival [late_arrival [$inst getName]/Y $setup_corner $clock]
            if {$arrival eq ""} continue
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set cost [expr {abs($arrival + $buffer_delay - $target) + $macro_clock_ps_per_um * $distance}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [[$inst findITerm Y] getNet]
                set best_arrival $arrival
                set best_tap $inst
            }
        }
        $iterm connect $best
        set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $pin] \
            -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] -buffer_name macro_clock -net_name macro_clock]
        # A second buffer beside the tap drives the wire to the macro. Hung on the tap's own
        # net, that wire slowed every register below a trunk tap by about 60 ps.
        if {[info exists macro_clock_tap_buffer] && $best ne $net} {
            lassign [$best_tap getLocation] tap_x tap_y
            insert_buffer -buffer_cell $macro_clock_tap_buffer -load_pins [list [get_name $buffer]/A] \
                -location [list [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]] -buffer_name macro_clock_tap -net_name macro_clock_tap
        }
        estimate_parasitics -placement
        set arrival [late_arrival $pin $setup_corner $clock]
        puts [format "%s: tap at %.1f ps, pin at %.1f ps, aim %.1f ps" $pin $best_arrival $arrival $target]
        if {abs($arrival - $target) <= $macro_clock_tolerance || $round == 2} break
        set buffer_delay [expr {$arrival - $best_arrival}]
        set buffer [$block findInst [get_name $buffer]]
        set branch [[$buffer findITerm Y] getNet]
        set feed [[$buffer findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        if {$feed ne $best} {
            odb::dbInst_destroy [[driver $feed] getInst]
            odb::dbNet_destroy $feed
        }
    }
}
if {[llength $hung_pins]} {
    detailed_placement
}

# Hard blocks: the tree builder balances a block's clock pin with the latest latency that
# its model gives. Each pin is held back by buffers until the block's registers, at their
# mean arrival inside it, are clocked with the level's own registers.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $hard_blocks} continue
    set file [open build/[$master getName]/views/[$master getName]_[string toupper $setup_corner].clock]
    set inside [read $file]
    close $file
    foreach {clock latency} $inside {
        set pin [$inst getName]/$clock
        if {[$inst findITerm $clock] eq "NULL" || [[$inst findITerm $clock] getNet] eq "NULL"} continue
        set target [expr {[mean_clock_arrival $clock $setup_corner] - $latency}]
        for {set count 0} {$count < $block_clock_buffers} {incr count} {
            set arrival [late_arrival $pin $setup_corner $clock]
            if {$arrival eq "" || $arrival >= $target - $block_clock_tolerance} break
            lassign [$inst getLocation] x y
            set box [[$inst findITerm $clock] getBBox]
            insert_buffer -buffer_cell $block_clock_buffer -load_pins [list $pin] -buffer_name block_clock -net_name block_clock \
                -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
            estimate_parasitics -placement
        }
        puts [format "%s: %s ps at %s, aim %.1f ps" $pin [late_arrival $pin $setup_corner $clock] $setup_corner $target]
    }
}
detailed_placement

# constraints again: port budgets now count from the registers' mean arrival
read_sdc [set sdc_$mode]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
foreach {iterm net} $hung_pins {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts "macro clock $pin: [late_arrival $pin $setup_corner core_clk] ps at $setup_corner"
}
puts "core_clk mean arrival [format %.1f [mean_clock_arrival core_clk $setup_corner]] ps at $setup_corner"

# repair at both corners
with_scan_enable_free {repair_design}
repair_timing -setup -setup_margin $setup_margin
# Hold buffers may use the delay cells, which the rest of the flow leaves alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use $hold_cells

# Hold buffers are the weakest cells and can be left driving a long wire. Slew is repaired
# again after them, and hold once more only where that broke it.
if {[info exists hold_slew_rounds]} {
    for {set round 0} {$round < $hold_slew_rounds} {incr round} {
        with_scan_enable_free {repair_design}
        if {[worst_slack -min] >= 0} break
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
        set_dont_use $hold_cells
    }
}
detailed_placement
check_placement

write_db $::env(OUTPUT)
