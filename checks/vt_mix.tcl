# Instances and area of one level by threshold voltage class, from its database

read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ASAP7 names its flavours by suffix: _R, _L and _SL (SLVT).
proc vt_class {master} {
    set name [$master getName]
    if {[regexp {_SL$|SLVT} $name]} {
        return SLVT
    } elseif {[regexp {_L$} $name]} {
        return LVT
    } elseif {[regexp {_R$} $name]} {
        return RVT
    } elseif {[string match fakeram* $name]} {
        return SRAM
    }
    return other
}

# Fill, decap and taps are counted apart, since they carry no logic but still need their mask.
set classes {RVT LVT SLVT SRAM other}
foreach class $classes {
    foreach kind {logic physical} {
        set count($class,$kind) 0
        set area($class,$kind) 0.0
    }
}
set slvt {}
set other_count {}
set other_footprint {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [vt_class $master]
    set kind [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ? "physical" : "logic"}]
    incr count($class,$kind)
    set area($class,$kind) [expr {$area($class,$kind) + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {$class eq "SLVT"} {
        lappend slvt "[$inst getName] ([$master getName])"
    } elseif {$class eq "other"} {
        dict incr other_count [$master getName]
        dict set other_footprint [$master getName] [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    }
}

# SLVT views that the database holds, whether used or not
set libraries {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[vt_class $master] eq "SLVT"} {
            dict incr libraries [$library getName]
        }
    }
}

set table [open $::env(OUTPUT) w]
puts $table "class\tinstances\tarea_um2\tphysical\tphysical_area_um2"
foreach class $classes {
    puts $table [format "%s\t%d\t%.3f\t%d\t%.3f" $class $count($class,logic) $area($class,logic) \
        $count($class,physical) $area($class,physical)]
}
dict for {master number} $other_count {
    puts $table [format "# other: %s, %d of %.3f um2" $master $number [dict get $other_footprint $master]]
}
dict for {library number} $libraries {
    puts $table "# SLVT masters in library $library: $number"
}
foreach name [lrange $slvt 0 19] {
    puts $table "# SLVT instance: $name"
}
close $table
