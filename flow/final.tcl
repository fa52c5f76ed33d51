# Fill, the final database, netlist and parasitics of each corner

source flow/setup.tcl
set final $results/final
file mkdir $final

filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches from the database: write it first.
write_db $::env(OUTPUT)
write_def $final/$design.def
write_verilog $final/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $final/${design}_$corner.spef
}
