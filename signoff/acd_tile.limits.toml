# Staging tile (acd_tile): limits from the Boxer-ACD block implementation specification
kind = "block"
kit = "asap7"

# planned 32,000 cells; ceiling at twice the estimate
cells = 64000

# 3% per rail in all, shared with the top, whose drop adds to this one
[limits]
ir_drop_pct = 0.8

# tiles route on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# each SRAM at full access
[power]
macro_mw.fakeram_256x128 = 3.5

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
