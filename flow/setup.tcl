# Libraries, design and constraints for every stage

set design $::env(DESIGN)
set results $::env(RESULTS)
source flow/config/$design.tcl
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set platform $::env(PLATFORM_DIR)

# Liberty: RVT and LVT cells and the SRAM, as set up in build/lib
define_corners {*}$corners
foreach corner $corners {
    foreach lib [lsort [glob build/lib/$corner/*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach block $hard_blocks {
        read_liberty -corner $corner build/$block/views/${block}_[string toupper $corner].lib
    }
}

# design: the netlist at the first stage, the last database after it
if {[file extension $::env(INPUT)] eq ".odb"} {
    read_db $::env(INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x128.lef
    foreach block $hard_blocks {
        read_lef build/$block/views/$block.lef
    }
    read_verilog $::env(INPUT)
    link_design $design
}

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# After the tree, port budgets count from the registers' mean clock arrival, which the
# constraints measure on the parasitics that the stage names.
if {[info exists parasitics]} {
    set ::clock_tree_built 1
    {*}$parasitics
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc [set sdc_$mode]

# Options that a layout tool needs for hold repair to aim at the margin and no further;
# its hooks set them.
set hold_repair_options {}

# The layout tool's own settings for this level, where it has any. A hook file may also
# define procedures hook_NAME, which the stages call at their named points.
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$design.tcl]} {
    source $::env(LAYOUT_HOOKS)/$design.tcl
}
source flow/scan_enable.tcl

proc hook {name} {
    if {[llength [info procs ::hook_$name]]} {
        ::hook_$name
    }
}
