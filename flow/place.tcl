# Repair and detailed placement

source flow/setup.tcl

# Scan stitching moved the SI pins: let the placer see those nets before repairs.
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement

# A buffer at every port that switches, as sign-off asks, placed at its pin; repairs keep it.
buffer_ports

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Scan enable tree, built on the final places of its loads, and one more design repair,
# so that the tree's trunk gets the repeaters it needs
source flow/scan.tcl
buffer_tree [input_net scan_en] {*}$scan_enable_fanout {*}$scan_enable_buffers
estimate_parasitics -placement
with_scan_enable_free {repair_design}
detailed_placement
check_placement

write_db $::env(OUTPUT)
write_def $results/place.def
