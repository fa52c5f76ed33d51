# Block top (acd_top): limits from the Boxer-ACD block implementation specification
kind = "block"
kit = "asap7"

# planned 36,000 cells of its own; ceiling at twice the estimate
cells = 72000

# 3% per rail in all, shared with the tiles, whose drop adds to this one
[limits]
ir_drop_pct = 2.2

# top signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 1.15 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.026]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# engine streams: the engines abut
[[timing.port]]
name = ["eng*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# descriptors and completions
[[timing.port]]
name = ["desc_*", "cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# bypass bus: far neighbours
[[timing.port]]
name = ["byp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# each engine port sustains one beat per cycle in each direction, all eight at once
[[goal]]
figure = "bench_min_port_beats_per_kcycle"
min = 1000
