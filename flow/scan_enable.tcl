# The functional mode holds scan_en at 0, and the timer then gives the scan enable's
# tree no slew, while sign-off times it. Slew counts and design repairs on the routed
# level run with the case analysis lifted.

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
