# Clock arrival at the registers and hard-block clock pins of one level, in one corner

source flow/setup.tcl

set tree [expr {$::env(CLOCK_TREE) eq "built"}]
set figures [open $::env(OUTPUT) w]
puts $figures "corner $corners"
puts $figures "clocks [expr {$tree ? {propagated} : {ideal}}]"

if {$tree} {
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
}

# Arrival at each rising clock pin, late and early, in ps. Clock gates are not sinks, and
# the SRAMs, which the flow may clock early on purpose, are kept apart from the registers.
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock]} {
            set kind register
        } elseif {[string match fakeram* [$master getName]]} {
            set kind macro
        } else {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        puts $figures [format "%s %s %s %.2f %.2f" $kind $name [get_full_name $pin] $late $early]
    }
}

# clock pins of the hard blocks, seen from this level
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} continue
        puts $figures [format "block %s %s %s %.2f %.2f" $name [$inst getName] [$master getName] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
close $figures
