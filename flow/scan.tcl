# Scan chain helpers for the stitch scripts: clock domains, synchronizer stages,
# location order and rewiring, all on the database

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# A port's own buffer, which a chain keeps. An inverter there is half of a pair that
# repair put in, and a chain that kept it would carry inverted data.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port that clocks a register, traced back through buffers and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set from [driver $net]
        if {$from eq "NULL"} break
        set gate [$from getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[is_repeater $gate]} {
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# A synchronizer's first stage takes its data straight from a register of the other clock.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set from [driver $net]
        if {$from eq "NULL"} {
            return 0
        }
        set source [$from getInst]
        if {[is_register $source]} {
            return [expr {[clock_source $source] ne $domain}]
        }
        if {![is_repeater $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# {inst x y} of every scan register that a port clocks, by that port
proc scan_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set box [$inst getBBox]
        dict lappend found [clock_source $inst] \
            [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $found
}

# Cuts the registers into bands of equal count along x. Each band runs up its west
# half and back down its east half, snaking across rows, so that it starts and ends
# at its south end.
proc band_order {registers count {row 5000}} {
    set registers [lsort -integer -index 1 $registers]
    set total [llength $registers]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $registers $first $last]
        set middle [expr {[llength $members] / 2}]
        set up [snake [lrange $members 0 [expr {$middle - 1}]] $row increasing]
        set down [snake [lrange $members $middle end] $row decreasing]
        lappend chains [concat $up $down]
    }
    return $chains
}

# Cuts the registers into stripes of equal count along y, each running west to east.
proc stripe_order {registers count} {
    set registers [lsort -integer -index 2 $registers]
    set total [llength $registers]
    set chains {}
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]
        lappend chains [lsort -integer -index 1 [lrange $registers $first $last]]
    }
    return $chains
}

proc snake {registers row direction} {
    set rows {}
    foreach register $registers {
        dict lappend rows [expr {[lindex $register 2] / $row}] $register
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set members [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set east [expr {!$east}]
    }
    return $order
}

# No chain may end on a synchronizer's first stage: move the last other register to the end.
proc end_clear {chain domain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index 0] $domain]} {
            set register [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $register]]
        }
    }
    error "chain of [llength $chain] registers holds only synchronizer first stages"
}

# Removes a net that nothing reads, with the buffers and ties that only drove it.
proc sweep {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]] > 0} return
    set from [driver $net]
    odb::dbNet_destroy $net
    if {$from ne "NULL"} {
        set inst [$from getInst]
        if {[is_repeater $inst] || [string match TIE* [[$inst getMaster] getName]]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                sweep $input
            }
        }
    }
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

proc reconnect {term net} {
    set old [$term getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    sweep $old
}

# Wires a chain from a net through the registers' SI and QN to a sink pin or port.
proc stitch {source chain sink} {
    set net $source
    foreach register $chain {
        set inst [lindex $register 0]
        reconnect [$inst findITerm SI] $net
        set net [output_net [$inst findITerm QN]]
    }
    reconnect $sink $net
}

proc input_net {port} {
    [[ord::get_db_block] findBTerm $port] getNet
}

# Halves a set of {iterm x y} along its longer side until each part holds at most size.
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

# Takes out the buffers that placement put on a net, so that every load hangs on the net again.
proc unbuffer {net} {
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set branch [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$branch ne "NULL"} {
                foreach load [$branch getITerms] {
                    $load disconnect
                    $load connect $net
                }
                odb::dbNet_destroy $branch
            }
            set found 1
            break
        }
    }
}

# A balanced buffer tree for a net of many loads: the loads are grouped by place, each
# group gets a buffer at its centre, and the buffers are grouped the same way in turn.
# Trunk levels take fewer loads than the leaves, which keeps their nets short, and the
# port drives one root buffer. Later repairs leave the leaf nets as they are built,
# since they would rebuild them as chains, and only add repeaters to the trunk.
proc buffer_tree {net leaf_fanout trunk_fanout leaf_buffer trunk_buffer} {
    set block [ord::get_db_block]
    unbuffer $net
    set built {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set level 0
    set fanout $leaf_fanout
    while {[llength $sinks] > 1} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]]
        set next {}
        set index 0
        foreach group [split_groups $sinks $fanout] {
            # Buffer and net take different names: a net named like an instance confused the
            # parasitics reader, which then found no parasitics on the tree's nets.
            set name [$net getName]_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set branch [odb::dbNet_create $block $name]
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            if {$level == 0} {
                lappend built $branch
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "[$net getName] tree level $level: $index buffers"
        set sinks $next
        set fanout $trunk_fanout
        incr level
    }
    foreach object $built {
        $object setDoNotTouch 1
    }
}

# The next scan input that a net reaches, behind any repeaters: an SI pin, a block's scan
# input, or the chain's output port.
proc scan_load {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$port in [$net getBTerms]} {
            return $port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                return $iterm
            }
            if {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

# Chain k as runs of registers between blocks: {source registers sink} each, with the net
# that feeds the run and the pin or port that its last register feeds.
proc chain_runs {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_out\[$index\]]
    set net [input_net scan_in\[$index\]]

    # the input port's own buffer stays: the chain starts at its output
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set runs {}
    set source $net
    set run {}
    while {1} {
        set load [scan_load $net $port]
        if {$load eq "NULL"} {
            error "scan chain $index ends before scan_out\[$index\]"
        }
        if {$load eq $port} {
            # the port's own buffer stays: the chain ends at its input
            set from [driver [$port getNet]]
            if {$from ne "NULL" && [is_buffer [$from getInst]]} {
                set load [[$from getInst] findITerm A]
            }
            lappend runs [list $source $run $load]
            return $runs
        }
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend runs [list $source $run $load]
            set inst [$load getInst]
            regexp {scan_in\[([0-9]+)\]} [[$load getMTerm] getName] -> inner
            set net [output_net [$inst findITerm scan_out\[$inner\]]]
            set source $net
            set run {}
            continue
        }
        set inst [$load getInst]
        lappend run $inst
        set net [output_net [$inst findITerm QN]]
    }
}

# A run reordered so that registers on one clock leaf follow each other where they lie
# close along the run: from each register the walk goes on to the nearest register of the
# same leaf among the next few, or else to the next one. The hold check between
# neighbours then sees only the skew inside one leaf, and the chain stays short.
proc leaf_order {registers window} {
    set leaves {}
    set places {}
    foreach inst $registers {
        dict set leaves $inst [[[$inst findITerm CLK] getNet] getName]
        dict set places $inst [$inst getLocation]
    }
    set remaining [lrange $registers 1 end]
    set order [list [lindex $registers 0]]
    while {[llength $remaining]} {
        set current [lindex $order end]
        lassign [dict get $places $current] x y
        set best 0
        set best_distance ""
        set index 0
        foreach inst [lrange $remaining 0 [expr {$window - 1}]] {
            if {[dict get $leaves $inst] eq [dict get $leaves $current]} {
                lassign [dict get $places $inst] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        lappend order [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
    }
    return $order
}
