# Bypass stages and repeaters on fixed places, then global placement

source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster acd_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Each bit runs along one M6 track across the die: the first stage in the west column,
# the second in the channel between tiles 1 and 2, the third in the east column, and an
# inverter of the netlist in each channel between them. A strong buffer beside the first
# and second stages drives each hop of about 215 um over a tile. The hops are fixed and
# kept from repair, which would otherwise legalize its repeaters into the spine.
proc channel_x {index} {
    expr {$::side_column + ($index + 1) * $::tile_width + ($index + 0.5) * $::tile_channel}
}
set west_x [expr {$side_column - $macro_halo_x - $bypass_column_inset}]
set east_x [expr {$die_width - $side_column + $macro_halo_x + $bypass_column_inset}]

# free stretches of each row, in sites, as left by the taps
set rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $row $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_free {y x0 x1} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

# Places a cell on the free site nearest to (x, y) in um, searching nearby rows, and fixes it.
proc place_fixed {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set aim_x [expr {round($x * $dbu)}]
    set aim_y [expr {round($y * $dbu)}]
    set best ""
    foreach row_y [dict keys $::rows] {
        if {abs($row_y - $aim_y) > 4 * $::row_height} continue
        foreach entry [dict get $::rows $row_y] {
            lassign $entry row x0 x1
            set start [expr {$x0 + (($aim_x - $width / 2 - $x0) / $::site_width) * $::site_width}]
            for {set step 0} {$step < 40} {incr step} {
                foreach candidate [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
                    if {$candidate < $x0 || $candidate + $width > $x1} continue
                    if {![is_free $row_y $candidate [expr {$candidate + $width}]]} continue
                    set cost [expr {abs($candidate + $width / 2 - $aim_x) + abs($row_y - $aim_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $candidate $row_y]
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName] near $x $y"
    }
    lassign $best cost row place_x place_y
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $place_y [list $place_x [expr {$place_x + $width}]]
}

# the single load of a net, which must be of the given kind
proc only_load {net pattern} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match $pattern [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "[$net getName] does not drive exactly one $pattern"
    }
    return [lindex $loads 0]
}

set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^u_bypass\.(west|centre|east)_q\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> stage bit]} {
        dict set stages $stage $bit $inst
    }
}
set hop_nets {}
set hop_cells {}
set db [ord::get_db]
set driver_master [$db findMaster $bypass_driver]
set repeater_master [$db findMaster $bypass_repeater]
foreach bit [lsort -integer [dict keys [dict get $stages west]]] {
    set box [[$block findBTerm byp_in\[$bit\]] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $row_height / 2.0 / $dbu}]
    set west [dict get $stages west $bit]
    set centre [dict get $stages centre $bit]
    set east [dict get $stages east $bit]
    place_fixed $west $west_x $y
    place_fixed $centre [channel_x 1] $y
    place_fixed $east $east_x $y

    # hops: stage, buffer, wire, inverter in the next channel, wire, next stage
    foreach {from to channel} [list $west $centre 0 $centre $east 2] {
        set output [[$from findITerm QN] getNet]
        set inverter_input [only_load $output INV*]
        set inverter [$inverter_input getInst]
        set inverter_output [[$inverter findITerm Y] getNet]
        if {[[only_load $inverter_output SDFH*] getInst] ne $to} {
            error "[$inverter getName] does not drive [$to getName]"
        }
        set name bypass_drive_[string map {u_bypass. {} \[ _ \] {} \\ {}} [lindex [split [$from getName] $] 0]]
        set buffer [odb::dbInst_create $block $driver_master $name]
        set hop [odb::dbNet_create $block ${name}_hop]
        $inverter_input disconnect
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $hop
        $inverter_input connect $hop
        $inverter swapMaster $repeater_master
        lassign [$from getLocation] from_x from_y
        place_fixed $buffer [expr {$from_x / double($dbu) + 1.5}] [expr {$from_y / double($dbu)}]
        place_fixed $inverter [channel_x $channel] $y
        lappend hop_nets $hop $inverter_output
        lappend hop_cells $buffer $inverter
    }
}
global_connect
foreach object [concat $hop_nets $hop_cells] {
    $object setDoNotTouch 1
}
puts "bypass: [dict size [dict get $stages west]] bits fixed in three stages, [llength $hop_cells] hop cells, [llength $hop_nets] hop nets kept from repair"

# Engine port buffers: every engine port reaches its tile's pin through one buffer in the
# rows between the die edge and the tile, where the placer puts it. The tile pin moves to a
# net of its own, so that the port keeps its net's name. Repair may add hold buffers on
# either side, but keeps this one.
set port_buffer_master [$db findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match eng* $port]} continue
    set net [$bterm getNet]
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
        error "engine port $port does not meet exactly one tile pin"
    }
    set tile_pin [lindex $pins 0]
    set name port_buffer_[string map {\[ _ \] {}} $port]
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    set tile_net [odb::dbNet_create $block ${name}_tile]
    $tile_pin disconnect
    $tile_pin connect $tile_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tile_net
    } else {
        [$buffer findITerm A] connect $tile_net
        [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    incr port_buffers
}
global_connect
puts "engine ports buffered: $port_buffers"

global_placement -timing_driven -density $place_density

write_db $::env(OUTPUT)
