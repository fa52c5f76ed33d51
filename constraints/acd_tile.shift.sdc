# acd_tile, scan shift mode (ps, fF)

# both clocks from the tester at 100 MHz, still asynchronous to each other
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan chains 0 to 7 are on the core clock, chain 8 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}

# outside loads and drivers
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set core_inputs [get_ports [concat {eng_s_tvalid eng_s_tdata* eng_s_tkeep* eng_s_tlast eng_s_tid* eng_m_tready
    xbar_rx_* ctl_producer_* ctl_grant_* ctl_read* rst_n tile_id* scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {eng_s_tready eng_m_tvalid eng_m_tdata* eng_m_tkeep* eng_m_tlast eng_m_tid*
    xbar_tx_* ctl_segment_request ctl_unit* ctl_credit ctl_free* ctl_hop_done_* ctl_error_*} $core_scan_out]]
set_load 6 [all_outputs]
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

# every port, scan enable and scan data included: half the shift period on each side
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core and ring meet only through the four-phase handshake of acd_sync, as in the
# functional mode. Each crossing is bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
