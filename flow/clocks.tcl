# Clock helpers for the stages after the tree

proc late_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# The buffer that drives a pin, if it is one of the hold-back buffers of that pin
proc block_clock_driver {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match block_clock* [[$other getInst] getName]]} {
            return [$other getInst]
        }
    }
    return NULL
}

# Hard blocks' clock pins, held back by buffers of their own, are set again so that each
# block's registers, at their mean arrival inside it, are clocked with the level's own
# registers on the parasitics at hand. A pin that has come too late loses its last buffer
# while that brings it nearer. The blocks' models give their inside arrival in a file a corner.
proc balance_block_clocks {corner estimate} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::hard_blocks} {
            lappend blocks $inst
        }
    }
    foreach inst $blocks {
        set master [$inst getMaster]
        set file [open build/[$master getName]/views/[$master getName]_[string toupper $corner].clock]
        set inside [read $file]
        close $file
        foreach {clock latency} $inside {
            set iterm [$inst findITerm $clock]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [$inst getName]/$clock
            set target [expr {[mean_clock_arrival $clock $corner] - $latency}]
            set before [late_arrival $pin $corner $clock]
            set direction ""
            for {set count 0} {$count < $::block_clock_buffers} {incr count} {
                set arrival [late_arrival $pin $corner $clock]
                if {$arrival eq ""} break
                if {$arrival < $target - $::block_clock_tolerance && $direction ne "earlier"} {
                    set direction later
                    set box [$iterm getBBox]
                    insert_buffer -buffer_cell $::block_clock_buffer -load_pins [list $pin] -buffer_name block_clock \
                        -net_name block_clock -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
                } elseif {$arrival > $target + $::block_clock_tolerance && $direction ne "later"} {
                    set direction earlier
                    set buffer [block_clock_driver $iterm]
                    if {$buffer eq "NULL"} break
                    set upstream [late_arrival [$buffer getName]/A $corner $clock]
                    if {$upstream eq "" || abs($upstream - $target) >= abs($arrival - $target)} break
                    remove_buffers [$buffer getName]
                } else {
                    break
                }
                {*}$estimate
            }
            puts [format "%s: %s ps, now %s ps at %s, aim %.1f ps" $pin $before [late_arrival $pin $corner $clock] $corner $target]
        }
    }
}
