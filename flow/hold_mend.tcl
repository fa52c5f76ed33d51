# Hold misses that repair leaves: an endpoint whose short and long paths meet late in its
# cone cannot take delay at its D pin without breaking setup. Each such miss gets delay
# cells on its worst hold path at the pin nearest the endpoint whose setup slack can pay
# for them, one cell at a time, each kept only while setup through it keeps its margin.

# Delay at SS over delay at FF of the delay cells, for choosing a pin before the first cell
# is in (the cells of the hold list measure 2.9 to 3.2 on the r17 tile).
set hold_mend_ratio 3.5

# A pin of a standard cell at this level, not a port and not a hard block's pin
proc hold_mend_pin_ok {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Mends every endpoint under the hold margin (ps) that has a pin with setup room above the
# setup margin (ps). Each pass mends one branch of each failing endpoint's worst path: at
# the pin nearest the endpoint with setup room, it puts in delay cells, each the largest
# of cells (largest first) that leaves setup through it in margin, until hold through
# that pin meets the margin.
# Returns the number of cells put in.
proc mend_hold {hold_margin setup_margin cells passes} {
    set added 0
    set full {}
    set reported {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
            -slack_max [expr {$hold_margin - 0.001}]]
        set progress 0
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set need [expr {$hold_margin - [get_property $path slack]}]
            # input pins of the path, from the endpoint back, without its start point
            set pins {}
            foreach point [lrange [get_property $path points] 1 end] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "input"} {
                    set pins [linsert $pins 0 $pin]
                }
            }
            set chosen ""
            foreach pin $pins {
                if {[dict exists $full [get_full_name $pin]] || ![hold_mend_pin_ok $pin]} continue
                set room [get_property $pin slack_max]
                if {$room ne "" && $room - $::hold_mend_ratio * $need >= $setup_margin} {
                    set chosen $pin
                    break
                }
            }
            if {$chosen eq ""} {
                if {![dict exists $reported $endpoint]} {
                    dict set reported $endpoint 1
                    puts [format "hold mend: %s misses by %.1f ps, and no pin on its path has the setup room" \
                        $endpoint $need]
                }
                continue
            }
            # cells before the chosen pin until hold through it meets the margin
            set name [get_full_name $chosen]
            set kept {}
            while {[get_property [get_pins $name] slack_min] < $hold_margin} {
                set fitted ""
                foreach cell $cells {
                    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                        -buffer_name hold_mend -net_name hold_mend]
                    set instance [get_cells -quiet [get_name $buffer]]
                    if {[llength $instance] != 1} {
                        error "hold mend: the cell put in before $name is not found"
                    }
                    if {[get_property [get_pins [get_name $buffer]/A] slack_max] >= $setup_margin} {
                        set fitted $cell
                        break
                    }
                    # only this buffer: remove_buffers without one would take them all
                    remove_buffers $instance
                }
                if {$fitted eq ""} {
                    dict set full $name 1
                    break
                }
                lappend kept $fitted
            }
            if {![llength $kept]} continue
            incr added [llength $kept]
            set progress 1
            puts [format "hold mend: %s missed by %.1f ps; %s before %s, hold slack there now %.1f ps" \
                $endpoint $need [join $kept {, }] $name [get_property [get_pins $name] slack_min]]
        }
        if {!$progress} break
    }
    return $added
}
