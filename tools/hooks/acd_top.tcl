# Layout tool settings for acd_top that OpenROAD does not have

# Repair would buffer some 21,000 nets into and over the tiles against crosstalk, which no
# limit of the block asks for, and its buffers fill the spine. Those cures stay off.
set_signoff_parts -noise_cures 0

# Hold repair pads the ends that meet its margin narrowly, unless told not to; as in the
# tile, repair aims at each stage's margin and no further.
set hold_repair_options {-hold_missed_only}

# On its global routes the top's tree spreads over some 250 ps, against 20 ps on the
# estimates that it was built on, mostly between the crossbar's gated branches and the
# rest. It is evened out on the routes before the tiles' clock pins are set again.
proc hook_global_route {} {
    repair_clock_tree -max_skew 30 -judge_by worst_slack -rounds 2
    estimate_parasitics -global_routing
}
