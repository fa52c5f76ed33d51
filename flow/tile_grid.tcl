# Tile power grid: M1 and M2 rails under the rows, M5 straps over the whole tile
# as its supply pins, crossing the SRAMs' M4 supply stripes

source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -macro -cells [string map {* .*} $macro_pattern] -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# A strap that crosses an SRAM's edge meets the ends of the SRAM's M4 supply rails, and
# the via there is clipped to the rail's end. Its pad would leave a stub of M4 that breaks
# the kit's M4 width rule (M4.W.3), so such vias are taken out; the SRAM's rails are fed
# by the straps that cross them whole.
set block [ord::get_db_block]
set strap_dbu [expr {round($strap_width * [$block getDefUnits])}]
set clipped 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
                continue
            }
            if {[$box xMax] - [$box xMin] < $strap_dbu} {
                odb::dbSBox_destroy $box
                incr clipped
            }
        }
    }
}
puts "grid: $clipped strap vias clipped at SRAM rail ends taken out"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
