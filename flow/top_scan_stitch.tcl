# Top scan chains: chain k runs through the top's own registers, then through chain k mod 8
# of the four tiles of one row (k under 8 the north row, else the south row). Each chain
# starts at the west edge, crosses the die eastward through a stripe of top registers, and
# comes back west through the tiles, so that it ends beside its port. The ring chain runs
# through the top's ring registers, then tiles 0 to 3 and 7 to 4.

source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set registers [scan_registers]
set unclocked [expr {[dict exists $registers ""] ? [llength [dict get $registers ""]] : 0}]
if {$unclocked} {
    error "$unclocked scan registers have no clock port"
}

# the north half of the top's registers serves the north row, the south half the south row
set core [lsort -integer -index 2 [dict get $registers core_clk]]
set half [expr {[llength $core] / 2}]
set halves [list [lrange $core $half end] [lrange $core 0 [expr {$half - 1}]]]
set rows {{u_tile3 u_tile2 u_tile1 u_tile0} {u_tile7 u_tile6 u_tile5 u_tile4}}
set chains {}
foreach registers_of_half $halves row $rows {
    foreach segment [stripe_order $registers_of_half $tile_core_chains] {
        lappend chains core_clk $segment $row
    }
}

# the ring segment runs east to west, toward tile 0
set ring [lreverse [lindex [stripe_order [dict get $registers ring_clk] 1] 0]]
lappend chains ring_clk $ring {u_tile0 u_tile1 u_tile2 u_tile3 u_tile7 u_tile6 u_tile5 u_tile4}

set listing [open $results/scan_chains_placed.txt w]
set index 0
foreach {domain segment tiles} $chains {
    set segment [end_clear $segment $domain]
    set tile_chain [expr {$domain eq "ring_clk" ? $tile_core_chains : $index % $tile_core_chains}]
    set first [$block findInst [lindex $tiles 0]]
    stitch [input_net scan_in\[$index\]] $segment [$first findITerm scan_in\[$tile_chain\]]
    set previous $first
    foreach name [lrange $tiles 1 end] {
        set tile [$block findInst $name]
        reconnect [$tile findITerm scan_in\[$tile_chain\]] [output_net [$previous findITerm scan_out\[$tile_chain\]]]
        set previous $tile
    }
    reconnect [$block findBTerm scan_out\[$index\]] [output_net [$previous findITerm scan_out\[$tile_chain\]]]

    puts $listing "chain $index $domain [llength $segment] scan_in\[$index\] scan_out\[$index\] tiles [join $tiles ,] tile_chain $tile_chain"
    foreach register $segment {
        puts $listing "  [[lindex $register 0] getName]"
    }
    puts "scan chain $index ($domain): [llength $segment] top registers, then chain $tile_chain of [join $tiles {, }]"
    incr index
}
close $listing

write_db $::env(OUTPUT)
