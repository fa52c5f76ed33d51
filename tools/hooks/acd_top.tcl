# Layout tool settings for acd_top that OpenROAD does not have

# Repair would buffer some 21,000 nets into and over the tiles against crosstalk, which no
# limit of the block asks for, and its buffers fill the spine. Those cures stay off.
set_signoff_parts -noise_cures 0
