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

# Port budgets of the tile, derived from the top's in the flow document: the
# engine edge takes the top's 350 ps plus its port wire, the spine edge is
# registered on both sides, and the ring keeps half a ring period.
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# the index strap, tied off at the top
[[timing.port]]
name = ["tile_id*"]
modes = ["func"]
input_ns = [0.0, 0.050]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["xbar_*", "ctl_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and the scan enable
[[timing.port]]
name = ["core_clk", "ring_clk", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# The consumer tile reads the tag's chain, hop, last, keep, segment and source
# fields; the destination field only steers the beat through the crossbar.
[[allow]]
what = "unread_input"
names = ["xbar_rx_tag[22]", "xbar_rx_tag[23]", "xbar_rx_tag[24]", "xbar_rx_tag[25]", "xbar_rx_tag[26]", "xbar_rx_tag[27]", "xbar_rx_tag[28]", "xbar_rx_tag[29]"]
reason = "the destination field of a received beat names this tile and has no further use"

# ring and core: a four-phase handshake, both sides reset low
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.acknowledge_q"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]"]
reason = "the core's reset state, synchronized into the ring domain so that ring accesses answer with status 1 during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_q", "u_ring_node.data_q", "u_ring_node.write_q"]
reason = "the access is held by the ring side while its request is up, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_data_q", "u_ring_node.hold_known_q"]
reason = "the read data is held by the core while its acknowledge is up, and the ring side takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "the tile index is a strap that the top ties off and that never changes"
