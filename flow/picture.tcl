# Picture of a placed or routed level, from its DEF (OpenROAD reads no database of the layout tool)

set design $::env(DESIGN)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
source flow/config/$design.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach block $hard_blocks {
    read_lef build/$block/views/$block.lef
}
set stage $::env(STAGE)
if {$stage eq "final"} {
    read_def $results/final/$design.def
} else {
    read_def $results/place.def
}

# cells, macros and wires, without the supply straps, taps and fill
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} $results/$stage.png

# The whole top draws no standard cell at this width: a second picture shows the spine's centre.
if {[info exists detail_area]} {
    save_image -area $detail_area -width 1600 -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} -display_option {{Instances/Physical/*} false} $results/${stage}_detail.png
}
