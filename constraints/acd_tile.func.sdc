# acd_tile, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 870 [get_ports core_clk]

# register ring, asynchronous to the core
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# scan chains 0 to 7 are on the core clock, chain 8 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}

# outside loads and drivers
set engine_outputs [get_ports {eng_s_tready eng_m_tvalid eng_m_tdata* eng_m_tkeep* eng_m_tlast eng_m_tid*}]
set spine_outputs [get_ports [concat {xbar_tx_* ctl_segment_request ctl_unit* ctl_credit ctl_free* ctl_hop_done_* ctl_error_*} $core_scan_out]]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_load 4 $engine_outputs
set_load 10 $spine_outputs
set_load 6 $ring_outputs
if {![info exists ::timing_view]} {
    # Left out of timing views, whose every arc would count the driver.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view: 10% either way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Engine edge: the top's 350 ps, and 20 ps for its port buffer and the wire to the tile.
# The top joins these pins to its ports by plain wires, and its tree places a tile's
# registers only to within some 30 ps of its own mean (45 ps late at FF at one routed
# top, 20 ps early at SS at another), so the tile keeps that much in hand: 30 ps of
# setup on inputs, and 50 ps of hold on inputs and 30 ps on outputs.
set engine_inputs [get_ports {eng_s_tvalid eng_s_tdata* eng_s_tkeep* eng_s_tlast eng_s_tid* eng_m_tready}]
set_input_delay {*}$core -max 400 $engine_inputs
set_input_delay {*}$core -min -50 $engine_inputs
set_output_delay {*}$core -max 370 $engine_outputs
set_output_delay {*}$core -min -30 $engine_outputs

# spine edge: registered on the driving side, and the top's wires take 520 ps of the cycle
set spine_inputs [get_ports [concat {xbar_rx_* ctl_producer_* ctl_grant_* ctl_read* rst_n} $core_scan_in]]
set_input_delay {*}$core -max 520 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 520 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# The tile index is a strap that the top ties off, so it never switches. It is
# given a token 50 ps, because it also feeds the ring node's compare, which the
# crossing bound of one core period would otherwise count against 520 ps.
set_input_delay {*}$core -max 50 [get_ports tile_id*]
set_input_delay {*}$core -min 0 [get_ports tile_id*]

# register ring, half a ring period on each side
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[8]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core and ring meet only through the four-phase handshake of acd_sync, whose data
# stay still while the request is up. Each crossing is bounded to one core period
# and has no hold check, since the receiving side samples it two stages later.
set_max_delay -ignore_clock_latency 870 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 870 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
