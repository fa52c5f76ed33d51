# acd_tile: flow settings by stage (um)

# library set-up
set corners {ss ff}
set hard_blocks {}
set sdc_func constraints/acd_tile.func.sdc
set sdc_shift constraints/acd_tile.shift.sdc

# floorplan: outline derived in the flow document. The strips above and below the macro
# row carry every east-west wire of the tile on M2 and M4, and their height is set by
# that wiring rather than by the cells.
set die_width 207.36
set die_height 138.24
set core_margin 0.54
set routing_layers M2-M5
set clock_layers M4-M5

# macros: four face-to-face pairs of bank halves in one row
set macro_pattern fakeram_*
set macro_halo_x 1.08
set macro_halo_y 1.08
# Back-to-back pairs stand apart, since their M4 supply stripes would break the spacing rule.
set pair_gap 1.08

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
# scan order after the tree: registers looked ahead for one on the same clock leaf
set scan_leaf_window 32
# scan enable tree: loads a leaf buffer and a trunk buffer drive, and their cells
set scan_enable_fanout {16 8}
set scan_enable_buffers {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# clock tree: LVT buffers, clock wires estimated on M5, where the tree is routed
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
# SRAM clock pins hang on the register tree: clocked this much before the registers' mean
# (ps), through a buffer of about this delay, weighing each um of wire to the tap as this
set hung_clock_macros fakeram_*
set hung_clock_pin clk
set macro_clock_advance 10
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer_delay 25
set macro_clock_tolerance 10
set macro_clock_ps_per_um 0.3
# and through a second buffer beside the tap, which keeps the wire to the macro off the tree
set macro_clock_tap_buffer BUFx12f_ASAP7_75t_L
set block_clock_buffer BUFx4_ASAP7_75t_L
set block_clock_buffers 0
set block_clock_tolerance 5

# repair after the tree (ps, %)
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 30
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Rounds of slew repair after hold repair, each followed by hold repair only where hold
# broke. A hold cell beside its driver was left driving up to 80 um to an SRAM input.
set hold_slew_rounds 2

# Repair of slew on routes keeps this share of each limit (%) in hand: sign-off's
# extraction read up to 8% more slew on a long net than the flow's.
set slew_margin 10

# global routing: share of each layer's tracks held back for the router's own use
set routing_adjustment {M2-M5 0.25}

# detailed routing, ECO (ps) and fill
set route_iterations 64
set eco_reach 200
# The ECO repairs hold to this margin (ps): hold inside a tile read some 5 ps worse in
# flat timing of the top than in the tile alone (run r17).
set eco_hold_margin 5
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
