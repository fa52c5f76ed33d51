# Synthesis of one level, run by gatesyn from the project's root.
# Environment: DESIGN, RTL_FILES, SDC_FILE, LIB_FILES, LEF_FILES, BLACKBOXES, DONT_USE, THREADS, OUT_DIR

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# libraries: cells first, since the first sets the units, then the SRAM
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)

# sources
set blackboxes {}
foreach module $::env(BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $design {*}$blackboxes {*}$::env(RTL_FILES)

# Registers keep their names and polarity, and equal or constant ones stay, so that
# the sign-off register checks and the scan chains see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/$design.v
