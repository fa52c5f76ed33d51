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
