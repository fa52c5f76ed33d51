# acd_tile: flow settings by stage (um)

# library set-up
set corners {ss ff}
set hard_blocks {}
set sdc_func constraints/acd_tile.func.sdc
set sdc_shift constraints/acd_tile.shift.sdc

# floorplan: outline from the first synthesis, derived in the flow document
set die_width 185.328
set die_height 120.96
set core_margin 0.54
set routing_layers M2-M5
set clock_layers M4-M5

# macros: four face-to-face pairs of bank halves in one row
set macro_pattern fakeram_*
set macro_halo_x 1.08
set macro_halo_y 1.08
set pair_gap 0.0

# Strips of equal height either side of the row: the spine strip has fewer cells but more
# pins and the bank read buses, the engine strip more cells.
set spine_share 0.5

# pins: engine edge on the north, spine edge on the south
set pin_layer_vertical M5
set pin_layer_horizontal M4
set engine_edge_inputs {eng_s_*}
set engine_edge_outputs {eng_m_*}
set spine_west {xbar_tx_*}
set spine_east {xbar_rx_*}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid: M1 and M2 rails, M5 straps as the block's supply pins
set strap_width 0.312
set strap_pitch 5.4
set strap_offset 1.2

# placement
set place_density 0.66

# scan
set core_chains 8
set ring_chains 1
# scan enable tree: loads a leaf buffer and a trunk buffer drive, and their cells
set scan_enable_fanout {16 8}
set scan_enable_buffers {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
