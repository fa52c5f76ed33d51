# Block top sign-off: implementation side
include = "signoff/acd_top.limits.toml"
design = "designs/acd_top.json"
patience = 4

[files]
synth = "build/acd_top/synth/acd_top.v"
def = "build/acd_top/final/acd_top.def"
gds = "build/acd_top/final/acd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/acd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# hardened staging tile
[[macro]]
name = "acd_tile"
lef = "build/acd_tile/views/acd_tile.lef"
gds = "build/acd_tile/final/acd_tile.gds"
lib = { slow = "build/acd_tile/views/acd_tile_SS.lib", typical = "build/acd_tile/views/acd_tile_TT.lib", fast = "build/acd_tile/views/acd_tile_FF.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the specification gives no functional budget: the reset and the
# core scan ports take the descriptors' 435 ps, the ring scan chain half a ring
# period, as the constraints set them.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# clocks and the scan enable
[[timing.port]]
name = ["core_clk", "ring_clk", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6
