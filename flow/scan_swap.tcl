# Scan flops: every DFFHQN becomes the SDFH of its drive and threshold, with SE on scan_en.
# The flops have no scan twin of the same pins, so each is made anew and its nets and region
# moved over.

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set region [$inst getRegion]
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan flops: $swapped swapped to SDFH"

# clock gates take the scan enable too
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] eq "NULL"} {
            $enable connect $scan_enable
        }
    }
}

global_connect

write_db $::env(OUTPUT)
