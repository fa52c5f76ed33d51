# Staging tile sign-off: implementation side
include = "signoff/acd_tile.limits.toml"
design = "designs/acd_tile.json"
patience = 3

[files]
synth = "build/acd_tile/synth/acd_tile.v"
def = "build/acd_tile/final/acd_tile.def"
gds = "build/acd_tile/final/acd_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/acd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acd_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
