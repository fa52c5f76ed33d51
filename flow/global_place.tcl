# Global placement, timed on estimated wires

source flow/setup.tcl

global_placement -timing_driven -density $place_density

write_db $::env(OUTPUT)
