# Top power grid: M1 and M2 rails and M5 straps for the spine's cells, M8 and M9 straps over
# the whole die, and via stacks from M8 down to the tiles' and the spine's M5 straps. M6 and
# M7 carry no supply wire, only the stacks' vias.

source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M6 and M7 cuts of a stack stand apart as the rules ask, and so do those between M8 and
# M9. A stack under an M8 strap keeps six rows of cuts, since M6 may be at most 0.64 um wide
# across its direction and a full stack leaves a 1.5 um pad there.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells $macro_pattern -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
