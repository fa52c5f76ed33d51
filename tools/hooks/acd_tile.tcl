# Layout tool settings for acd_tile that OpenROAD does not have

# Hold repair pads the ends that meet its margin narrowly, unless told not to. On the r17
# tile that left most hold-repaired ends 20 to 40 ps past the margin at FF, some 60 to
# 120 ps of delay at SS, on the engine input paths too: the ECO added 792 buffers for
# one end that missed by 0.003 ps. Each stage's margin is set in the flow; repair aims at
# it and no further.
set hold_repair_options {-hold_missed_only}
