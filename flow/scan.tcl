set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQN to the SDFH of the same drive and flavour, both with QN only
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Each flop shifts its own output until the chains are stitched after
    # placement, which keeps every scan input driven without a tie cell.
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan_inst findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr remaining
    }
}
utl::info FLW 905 "scan: $swapped flops swapped to SDFH, $remaining flops without scan"
