# The functional mode holds scan_en at 0, and the timer then gives the scan enable's
# tree no slew, while sign-off times it. Slew counts and design repairs from the tree's
# building on run with the case analysis lifted.

proc with_scan_enable_free {body} {
    if {$::mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
    }
    set result [uplevel 1 $body]
    if {$::mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    return $result
}
