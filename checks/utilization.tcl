# Utilization and channels between hard blocks of one level, from its database

set design $::env(DESIGN)
set target $::env(TARGET_PCT)
set channel_limit $::env(CHANNEL_UM)
source flow/config/$design.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc microns {value} {
    expr {$value / $::dbu}
}

proc check {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]: $text"
    if {!$ok} {
        incr ::failures
    }
}

# Area covered by a set of boxes {x0 y0 x1 y1}, counted once where they overlap.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -Inf
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $top} {
                set covered [expr {$covered + $y1 - $y0}]
            } elseif {$y1 > $top} {
                set covered [expr {$covered + $y1 - $top}]
            }
            set top [expr {max($top, $y1)}]
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

# cell area without taps, fill and decap, over the core less the macros' keep-outs
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set macros {}
set keep_outs {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        lappend keep_outs [list \
            [microns [expr {max([$box xMin] - $macro_halo_x * $dbu, [$core xMin])}]] \
            [microns [expr {max([$box yMin] - $macro_halo_y * $dbu, [$core yMin])}]] \
            [microns [expr {min([$box xMax] + $macro_halo_x * $dbu, [$core xMax])}]] \
            [microns [expr {min([$box yMax] + $macro_halo_y * $dbu, [$core yMax])}]]]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
    }
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - [union_area $keep_outs]}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "%s: %d cells, %.1f um2 over %.1f um2 free, utilization %.1f%%" \
    $design $cells $cell_area $free $utilization]

# The target is given to a whole percent, so a level meets it when it rounds to it.
if {$target ne ""} {
    check [expr {round($utilization) == $target}] [format "utilization %.1f%% against the %d%% target" $utilization $target]
}

# Plain channels run between neighbouring blocks of one row. The spine between the rows is not one.
set blocks {}
foreach macro $macros {
    if {[string match fakeram* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    dict lappend blocks [$box yMin] [list [$box xMin] [$box xMax] [$macro getName]]
}
dict for {row members} $blocks {
    set members [lsort -integer -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members [expr {$index - 1}]] - west_end west
        lassign [lindex $members $index] east_start - east
        set width [microns [expr {$east_start - $west_end}]]
        check [expr {$width <= $channel_limit}] [format "channel %s to %s: %.3f um (at most %s um)" $west $east $width $channel_limit]
    }
}

if {$failures} {
    puts "$failures failed"
    exit 1
}
