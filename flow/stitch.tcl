set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strip [expr {int(5.4 * [$block getDbUnitsPerMicron])}]

# clock port and branch of a pin, through clock gates and buffers
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    set branch ""
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $branch]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$branch eq ""} {
                set branch [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# scan flops by clock
set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_clock_root [$inst findITerm CLK]] root branch
    lassign [$inst getLocation] x y
    switch -- $root {
        clk {
            lappend core_flops [list $inst $x $y $branch]
        }
        s_axil_aclk {
            lappend axil_flops [list $inst $x $y $branch]
        }
        default {
            utl::error FLW 920 "scan: [$inst getName] has no clock from a clock port"
        }
    }
}
set core_total [llength $core_flops]
set axil_total [llength $axil_flops]
if {$core_total < $chain_count || $axil_total == 0} {
    utl::error FLW 921 "scan: $core_total clk flops and $axil_total s_axil_aclk flops"
}

# chain lengths, with the AXI4-Lite flops at the head of the top chain on their side
set total [expr {$core_total + $axil_total}]
set axil_x 0
foreach flop $axil_flops {
    set axil_x [expr {$axil_x + [lindex $flop 1]}]
}
set axil_x [expr {$axil_x / $axil_total}]
set by_x [lsort -integer -index 1 $core_flops]
set median_x [lindex $by_x [expr {$core_total / 2}] 1]
set axil_chain [expr {$axil_x < $median_x ? 3 : 7}]
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    if {$chain == $axil_chain} {
        set length [expr {$length - $axil_total}]
    }
    lappend core_lengths $length
}

# regions: left and right halves by x, four bands by y in each
# A region's serpentine visits one clock branch after another, because the
# branches' trees are balanced only coarsely and every step between them
# needs hold buffers in shift.
proc scan_serpentine {flops strip} {
    set order {}
    set branches [lsort -unique [lmap flop $flops {lindex $flop 3}]]
    foreach branch $branches {
        set keyed {}
        foreach flop $flops {
            lassign $flop inst x y flop_branch
            if {$flop_branch ne $branch} {
                continue
            }
            set band [expr {$y / $strip}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $inst $band $key]
        }
        foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

set left_length [tcl::mathop::+ {*}[lrange $core_lengths 0 3]]
set halves [list [lrange $by_x 0 [expr {$left_length - 1}]] [lrange $by_x $left_length end]]
set chains {}
foreach half $halves first {0 4} {
    set by_y [lsort -integer -index 2 $half]
    set start 0
    for {set chain $first} {$chain < $first + 4} {incr chain} {
        set length [lindex $core_lengths $chain]
        lappend chains [scan_serpentine [lrange $by_y $start [expr {$start + $length - 1}]] $strip]
        incr start $length
    }
}

# scan ports
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 922 "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# the scan outputs are tied low in the netlist until now
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        lappend tie_nets $net
    }
}
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# stitching
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    set order [lindex $chains $chain]
    if {$chain == $axil_chain} {
        set head [scan_serpentine $axil_flops $strip]
        foreach inst $head {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [scan_output_net $inst]
        }

        # A lockup latch on s_axil_aclk after the AXI4-Lite flops gives the
        # shift from that clock into clk half a cycle of hold margin.
        set last_axil [lindex $head end]
        set flavour [regsub {^.*_ASAP7_75t_} [[$last_axil getMaster] getName] {}]
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] "scan_lockup_$chain"]
        lassign [[lindex $order 0] getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$last_axil findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$lockup findITerm Q] connect $previous
        incr lockups
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [scan_output_net $inst]
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {[llength [lindex $chains $chain]] + ($chain == $axil_chain ? $axil_total : 0)}]
}
utl::info FLW 923 "scan: $chain_count chains of [join $lengths {, }] flops, $lockups lockup latch"
