# Top: the timing ECO once the routing is clean. While the router leaves violations, an ECO
# would only route them again, and the database passes through unchanged.

if {[file size $::env(RESULTS)/reports/route_drc.rpt] > 0} {
    puts "eco: the routing is not clean, nothing repaired"
    file copy -force $::env(INPUT) $::env(OUTPUT)
    file mtime $::env(OUTPUT) [clock seconds]
    exit
}
source flow/eco.tcl
