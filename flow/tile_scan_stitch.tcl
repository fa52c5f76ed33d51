# Tile scan chains by location: core registers in bands along the tile, ring registers on the last chain

source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set registers [scan_registers]
set chains {}
foreach chain [band_order [dict get $registers core_clk] $core_chains] {
    lappend chains core_clk $chain
}
foreach chain [band_order [dict get $registers ring_clk] $ring_chains] {
    lappend chains ring_clk $chain
}
set unclocked [expr {[dict exists $registers ""] ? [llength [dict get $registers ""]] : 0}]
if {$unclocked} {
    error "$unclocked scan registers have no clock port"
}

set listing [open $results/scan_chains_placed.txt w]
set index 0
foreach {domain chain} $chains {
    set chain [end_clear $chain $domain]
    stitch [input_net scan_in\[$index\]] $chain [$block findBTerm scan_out\[$index\]]
    puts $listing "chain $index $domain [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach register $chain {
        puts $listing "  [[lindex $register 0] getName]"
    }
    puts "scan chain $index ($domain): [llength $chain] registers"
    incr index
}
close $listing

write_db $::env(OUTPUT)
