# Holds the routed levels to the flow's checks: a level that did not reach routing, an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected
# supply pin, an unrouted net, a router violation or negative slack in either mode. A miss
# passes only while the pending list names its key, flow-LEVEL-ITEM.
# Arguments: build folder, pending list, levels

lassign $argv build pending_file
set levels [lrange $argv 2 end]

set pending {}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([^\s#]+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

set failures 0
proc miss {key text} {
    if {$key in $::pending} {
        puts "pending: $key ($text)"
    } else {
        puts "FAIL: $key ($text)"
        incr ::failures
    }
}

proc metrics {path} {
    set values {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set values {*}$line
        }
    }
    close $file
    return $values
}

foreach level $levels {
    set found 0
    foreach mode {func shift} {
        set path $build/$level/reports/final_${mode}_metrics.txt
        if {![file exists $path] || [file mtime $path] < [file mtime $build/$level/final.odb]} continue
        incr found
        set values [metrics $path]
        set items [list \
            setup [expr {[dict get $values setup_wns_ps] < 0}] "setup WNS [dict get $values setup_wns_ps] ps in $mode" \
            hold [expr {[dict get $values hold_wns_ps] < 0}] "hold WNS [dict get $values hold_wns_ps] ps in $mode" \
            unconstrained [dict get $values unconstrained_endpoints] "[dict get $values unconstrained_endpoints] unconstrained endpoints in $mode" \
            macros [dict get $values illegal_macros] "[dict get $values illegal_macros] illegal macros" \
            supply [dict get $values unconnected_supply_pins] "[dict get $values unconnected_supply_pins] unconnected supply pins" \
            unrouted [dict get $values unrouted_nets] "[dict get $values unrouted_nets] unrouted nets" \
            drc [expr {[dict get $values router_violations] ne "0"}] "[dict get $values router_violations] router violations"]
        foreach {item bad text} $items {
            if {$bad} {
                miss flow-$level-$item $text
            }
        }

        # a constraint that matches nothing warns as the constraints are read, in each
        # corner's session of the final report
        set logs [glob -nocomplain $build/$level/logs/report_final_${mode}_*.log]
        if {![llength $logs]} {
            miss flow-$level-unmatched "no final report log in $mode"
        }
        foreach path $logs {
            set log [open $path]
            set unmatched [regexp -all -line {WARNING STA-0(349|363|366|367|368|471|472|473)\]} [read $log]]
            close $log
            if {$unmatched} {
                miss flow-$level-unmatched "$unmatched constraints that match nothing in $mode ([file tail $path])"
            }
        }
    }
    if {$found < 2} {
        miss flow-$level-route "$level has no routed reports in both modes"
    }
}

if {$failures} {
    puts "flow checks: $failures failed"
    exit 1
}
puts "flow checks: pass"
