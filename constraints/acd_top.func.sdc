# acd_top, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 870 [get_ports core_clk]

# register ring, asynchronous to the core
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# scan chains 0 to 15 are on the core clock, chain 16 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}

# outside loads and drivers
set engine_outputs [get_ports {eng*_s_tready eng*_m_tvalid eng*_m_tdata* eng*_m_tkeep* eng*_m_tlast eng*_m_tid*}]
set host_outputs [get_ports {desc_ready cmpl_valid cmpl_data*}]
set bypass_outputs [get_ports byp_out*]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set test_outputs [get_ports $core_scan_out]
set_load 4 $engine_outputs
set_load 6 $host_outputs
set_load 10 $bypass_outputs
set_load 6 $ring_outputs
set_load 6 $test_outputs
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# engine streams: the engines abut
set engine_inputs [get_ports {eng*_s_tvalid eng*_s_tdata* eng*_s_tkeep* eng*_s_tlast eng*_s_tid* eng*_m_tready}]
set_input_delay {*}$core -max 350 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max 350 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# descriptors and completions
set host_inputs [get_ports {desc_valid desc_data* cmpl_ready}]
set_input_delay {*}$core -max 435 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 435 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# bypass bus: far neighbours
set_input_delay {*}$core -max 470 [get_ports byp_in*]
set_input_delay {*}$core -min 0 [get_ports byp_in*]
set_output_delay {*}$core -max 470 $bypass_outputs
set_output_delay {*}$core -min 0 $bypass_outputs

# Reset and scan data have no budget of their own in this mode. They enter on the
# west edge beside the descriptors and take theirs.
set test_inputs [get_ports [concat rst_n $core_scan_in]]
set_input_delay {*}$core -max 435 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 435 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# register ring
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[16]}]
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
