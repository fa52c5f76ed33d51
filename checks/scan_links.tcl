# Every link of every scan chain, on the layout database: each scan input must be driven
# by the element before it in the chain listing, through buffers and an even number of
# inverters. A shift through a chain with two wrong links passes, since their inversions
# cancel, but the flops between them would then load the inverse of their patterns.

read_db $::env(INPUT)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The source of a pin, behind buffers and inverters: {name inversions}
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set from [driver_of $net]
        if {$from eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [list [$bterm getName] $inversions]
            }
            return [list "no driver" $inversions]
        }
        set inst [$from getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName]/[[$from getMTerm] getName] $inversions]
        }
    }
    return [list "no net" $inversions]
}

proc plain {name} {
    string map {\\ ""} $name
}

set links 0
set failures 0
proc check_link {chain sink_iterm expected} {
    incr ::links
    if {$sink_iterm eq "NULL"} {
        incr ::failures
        puts "FAIL: chain $chain: no pin where $expected should go"
        return
    }
    lassign [source_of [$sink_iterm getNet]] source inversions
    if {[plain $source] ne [plain $expected] || $inversions % 2} {
        incr ::failures
        set pin [$sink_iterm getInst]
        puts [format "FAIL: chain %s: %s/%s is driven by %s through %d inverters, not by %s" $chain \
            [plain [$pin getName]] [[$sink_iterm getMTerm] getName] [plain $source] $inversions [plain $expected]]
    }
}

# the chains as listed, each with its ports and the blocks that it runs through
set file [open $::env(CHAINS)]
set chains {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) \S+ \d+ (\S+) (\S+)(?: tiles (\S+) tile_chain (\d+))?} $line -> index in out blocks inner]} {
        dict set chains $index [dict create in $in out $out blocks [split $blocks ,] inner $inner flops {}]
    } elseif {[string trim $line] ne ""} {
        dict with chains $index {
            lappend flops [string trim $line]
        }
    }
}
close $file
if {![dict size $chains]} {
    puts "FAIL: no chain in $::env(CHAINS)"
    exit 1
}

dict for {index chain} $chains {
    dict with chain {}
    set previous $in
    foreach name $flops {
        set inst [$block findInst [plain $name]]
        if {$inst eq "NULL"} {
            incr failures
            puts "FAIL: chain $index: $name is not in the layout"
            continue
        }
        check_link $index [$inst findITerm SI] $previous
        set previous [plain $name]/QN
    }
    foreach name $blocks {
        set inst [$block findInst $name]
        check_link $index [$inst findITerm scan_in\[$inner\]] $previous
        set previous $name/scan_out\[$inner\]
    }
    set port [$block findBTerm $out]
    lassign [source_of [$port getNet]] source inversions
    incr links
    if {[plain $source] ne [plain $previous] || $inversions % 2} {
        incr failures
        puts "FAIL: chain $index: $out is driven by [plain $source] through $inversions inverters, not by [plain $previous]"
    }
}
puts "scan links: $links checked in [dict size $chains] chains, $failures wrong"
exit [expr {$failures ? 1 : 0}]
