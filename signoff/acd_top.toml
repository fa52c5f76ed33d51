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
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, through the tiles' scan inputs, which the RTL ties low and which only the scan shift reads"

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

# Reserved descriptor fields (bits 31:18 and 127:64) are ignored, as the interface
# specification's descriptor format states.
[[allow]]
what = "unread_input"
names = [
    "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]",
    "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]",
    "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[64]",
    "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]",
    "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]",
    "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]",
    "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]",
    "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
    "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]",
    "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
    "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]",
    "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
    "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
    "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
    "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
    "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved descriptor bits, ignored by the specification"

# Completion bits 31:8 are reserved and zero, and the status field's top bit is zero
# because the highest status is 4.
[[allow]]
what = "constant_output"
names = [
    "cmpl_data[7]", "cmpl_data[8]", "cmpl_data[9]", "cmpl_data[10]", "cmpl_data[11]",
    "cmpl_data[12]", "cmpl_data[13]", "cmpl_data[14]", "cmpl_data[15]", "cmpl_data[16]",
    "cmpl_data[17]", "cmpl_data[18]", "cmpl_data[19]", "cmpl_data[20]", "cmpl_data[21]",
    "cmpl_data[22]", "cmpl_data[23]", "cmpl_data[24]", "cmpl_data[25]", "cmpl_data[26]",
    "cmpl_data[27]", "cmpl_data[28]", "cmpl_data[29]", "cmpl_data[30]", "cmpl_data[31]"]
reason = "reserved completion bits and the unused top status bit, zero by the specification"

# ring and core at the top's own ring node: the same four-phase handshake as in the tiles
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.acknowledge_q"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs_reset.stages[1]"]
reason = "the core's reset state, synchronized into the ring domain so that ring accesses answer with status 1 during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_q", "u_ring_node.data_q", "u_ring_node.write_q"]
reason = "the access is held by the ring side while its request is up, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_data_q", "u_ring_node.hold_known_q"]
reason = "the read data is held by the core while its acknowledge is up, and the ring side takes it only on the synchronized acknowledge"
