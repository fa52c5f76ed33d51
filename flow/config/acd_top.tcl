# acd_top: flow settings by stage (um)

# library set-up
set corners {ss ff}
set hard_blocks {acd_tile}
set sdc_func constraints/acd_top.func.sdc
set sdc_shift constraints/acd_top.shift.sdc

# floorplan: two rows of four tiles with the spine between them, derived in the flow document
set tile_instances {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set side_column 16.416
set tile_channel 10.368
set spine_height 60.48
# The edge margin leaves 14 rows between the die edge and each tile for the engine ports'
# buffers, and the side columns widen to keep the outline at 2.57 : 1. Columns and
# channels are multiples of 0.864 um, which keeps the tiles' pins on the routing tracks.
# With the M8 pitch, offset and spacing below, the first and the last pair of M8 straps
# cross those rows, each strap far enough in for its via stacks.
set edge_margin 5.4
set core_margin 0.54
set routing_layers M2-M7
set clock_layers M6-M7

# macros: tiles keep this margin free of rows
set macro_pattern acd_tile
set macro_halo_x 1.08
set macro_halo_y 1.08

# pins: engine ports over their tiles, the bypass in the west and out the east, the rest
# on the west edge beside the spine
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set engine_pin_layer M5
set west_edge_inputs {byp_in*}
set east_edge_outputs {byp_out*}
set bypass_pin_layer M4
set bypass_pin_pitch 0.048
set bypass_pin_offset 0.012
set bypass_pin_size {0.3 0.024}
# tile-row height next to the spine that the bypass leaves to the spine's wires
set bypass_spine_clearance 46

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid: rails and M5 straps for the spine's cells, M8 and M9 over the die, via stacks
# from M8 to the tiles' and the spine's M5 straps, nothing on M6 or M7
set strap_width 0.312
set strap_pitch 5.4
set strap_offset 1.2
set m8_width 1.6
set m8_pitch 10.725
set m8_offset 0.54
set m8_spacing 1.0
set m9_width 1.6
set m9_pitch 25.0
set stack_rows 6

# placement, with a buffer for each engine port in the rows under its tile
set place_density 0.55
set port_buffer BUFx3_ASAP7_75t_L

# bypass hops: stages this far inside the side columns, a strong driver after the first two
# stages and an inverter of the netlist resized as the repeater in each channel
set bypass_column_inset 4.0
set bypass_driver BUFx16f_ASAP7_75t_R
set bypass_repeater INVx13_ASAP7_75t_R

# picture of the spine's centre
set detail_area {298 100 498 206}

# scan
set core_chains 16
set tile_core_chains 8
# scan order after the tree: registers looked ahead for one on the same clock leaf
set scan_leaf_window 32
# scan enable tree: loads a leaf buffer and a trunk buffer drive, and their cells
set scan_enable_fanout {16 8}
set scan_enable_buffers {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# clock tree: LVT buffers, clock wires estimated on M6. The tiles are sinks with their own
# insertion delay, which their timing models give, and no macro clock pin is hung by hand.
# Only the two largest buffers: with BUFx4 and BUFx8 as well, the tree was some 50 ps
# deeper and its routed registers spread over 104 ps in place of 49 ps.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M6
set clock_max_skew 30
set hung_clock_macros {}
set hung_clock_pin clk
# tiles' clock pins held back by up to this many buffers, to within this much (ps)
set block_clock_buffer BUFx4_ASAP7_75t_L
set block_clock_buffers 8
set block_clock_tolerance 5

# repair after the tree (ps, %)
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 30
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair of slew on routes keeps this share of each limit (%) in hand: sign-off's
# extraction read up to 8% more slew on a long net than the flow's.
set slew_margin 10

# global routing: share of each layer's tracks held back for the router's own use. M6 and
# M7 have few pins and vias to reach, and over the tiles they carry the spine's buses.
set routing_adjustment {M2-M5 0.15 M6-M7 0.0}

# tile clock trim after routing: rounds, the least gain that a move must bring (ps), and
# the moves: name, whether the pin passes the buffer that drives it, the buffer put in
# front of it, and the move's effect on the tile's clock (ps, later positive). The sizes
# are those measured at two tile pins of the top of run r16 with the placement's
# parasitics; passing a buffer and then buffering the pin again gives the small steps,
# whose sizes are the sums of the two.
set tile_trim_rounds 3
set tile_trim_threshold 2
# Above this floor of engine slack (ps) a move brings the tile's registers nearer the top's
# own instead. It covers what sign-off read worse than the flow on these paths (4.2 to
# 4.6 ps, runs r15 and r16) about three times, since no repair after this stage mends them.
set tile_trim_floor 15
set tile_trim_moves {
    earlier        1 {}                  -25
    earlier_small  1 BUFx6f_ASAP7_75t_L   -8
    later_small    1 BUFx2_ASAP7_75t_R     5
    later          0 BUFx6f_ASAP7_75t_L   17
    later_large    0 BUFx2_ASAP7_75t_R    29
}

# detailed routing, ECO (ps) and fill
set route_iterations 64
set eco_reach 200
# The ECO repairs setup to this margin (ps): sign-off read the top's worst setup paths
# 4.2 to 4.6 ps worse than the flow did (runs r15 and r16).
set eco_setup_margin 8
# The ECO repairs hold to this margin (ps): sign-off read the top's hold at FF 3.4 ps
# worse than the flow did (run r17), and flat timing of both levels read the ring's
# inputs 6 ps worse than the top alone (run r18).
set eco_hold_margin 8
# The router stops after this long and the stages after it go on from its best result (s).
set route_time_limit 2700
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
