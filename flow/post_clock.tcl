set block [ord::get_db_block]

# a clock buffer and its output net
proc add_clock_buffer {master name input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return [list $buffer $net]
}

source [file join $::env(PROJECT) flow clock_trees.tcl]

proc nearest_inst {insts x y} {
    set nearest -1
    set found ""
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set found $inst
        }
    }
    return [list $found $nearest]
}

# sram clocks at leaf depth
# Each SRAM clock pin (25 fF, as much as fifty flops) gets a buffer of its own
# at the pin, driven from the input of the leaf buffer that clocks the
# nearest register of its read column, in that register's local tree. Hung
# on that leaf itself, the pin slowed the leaf and its read column and
# reached 100 ps of slew.
set sram_buffers 0
set srams {}
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name original} $::ceq_sram_clocks {
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set column {}
    foreach inst [$block getInsts] {
        if {[string match [file dirname $name]/rd_col* [$inst getName]]} {
            lappend column $inst
        }
    }
    lassign [nearest_inst $column $pin_x $pin_y] register distance
    if {$register eq ""} {
        utl::error FLW 918 "clock: $name has no read column registers"
    }
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set parent [expr {[string match BUF* [[$leaf getMaster] getName]] ? [[$leaf findITerm A] getNet] : $leaf_net}]
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 4000}]
    } else {
        set x [expr {[$box xMax] + 4000}]
    }
    incr sram_buffers
    lassign [add_clock_buffer $sram_buffer sram_$sram_buffers $parent] buffer net
    $pin connect $net
    dict set srams $name [list $buffer $leaf_net [string map {\\ {}} $name]/clk]
    $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 912 [format "clock: %s on %s from %s above %s, %.1f um from its nearest read column register" \
        $name [$net getName] [$parent getName] [$leaf getName] [expr {$distance / 1000.0}]]
}

# registers on branch nets
# The tree builder hangs a few registers directly on nets that drive leaf
# buffers (u_ctrl/reset_wgt on 220 um of branch wire had 114 ps of clock slew
# at TT). Each goes to the nearest leaf of its own local tree.
foreach root $::ceq_local_roots {
    set tree [local_tree $root]
    if {[llength [dict get $tree leaves]] == 0} {
        continue
    }
    foreach iterm [dict get $tree branch] {
        lassign [[$iterm getInst] getLocation] x y
        lassign [nearest_inst [dict get $tree leaves] $x $y] leaf distance
        set target [[$leaf findITerm Y] getNet]
        set from [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $target
        utl::info FLW 913 [format "clock: %s from branch net %s to leaf %s, %.1f um away" \
            [[$iterm getInst] getName] $from [$target getName] [expr {$distance / 1000.0}]]
    }
}

# far sinks
# Where a region's sinks are sparse, the tree builder can cluster a register
# with sinks tens of um away (u_ctrl/reset_wgt hung 44 um from its leaf,
# 26 ps after its tree's mean at SS). A sink over 20 um from its leaf moves
# to the nearest leaf of its own tree when that leaf is at least 10 um nearer.
set moved 0
foreach root $::ceq_local_roots {
    set leaves [dict get [local_tree $root] leaves]
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance <= 20000} {
                continue
            }
            lassign [nearest_inst $leaves $x $y] nearest nearest_distance
            if {$nearest_distance < $distance - 10000} {
                $iterm disconnect
                $iterm connect [[$nearest findITerm Y] getNet]
                incr moved
                utl::info FLW 926 [format "clock: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                    [$leaf getName] [expr {$distance / 1000.0}] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
            }
        }
    }
}
utl::info FLW 927 "clock: $moved sinks moved to a nearer leaf"

# tree timing
# Latencies at each corner come from the helper that the constraints read
# for their port budgets, and insertion is the mean of the early and late
# latency at the slow corner on placement parasitics. A pad or an SRAM
# buffer's feed shifts a whole local tree, or one pin, so after one full
# measurement each tree is followed by one register of it.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_sinks {}
foreach root $::ceq_local_roots {
    dict set tree_sinks $root [dict get [local_tree $root] sinks]
}

proc measure_all {tree_sinks} {
    estimate_parasitics -placement
    set ::ceq_latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set name [sta::get_full_name $pin]
        dict set ::ceq_pins $name $pin
        dict set ::ceq_latency $name [sta::time_sta_ui [dict get $corners slow]]
    }
    set means {}
    dict for {root sinks} $tree_sinks {
        set values [lmap sink $sinks {
            if {![dict exists $::ceq_latency $sink]} {
                continue
            }
            dict get $::ceq_latency $sink
        }]
        if {[llength $values] == 0} {
            utl::error FLW 919 "clock: no latency at the sinks of $root"
        }
        dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc measure_pins {names} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    foreach name $names {
        set times [::clock_arrival::at_vertex [lindex [[dict get $::ceq_pins $name] vertices] 0] rise]
        dict set found $name [sta::time_sta_ui [dict get $times clk slow]]
    }
    return $found
}

# tree means from each tree's followed register, against a full measurement
proc followed_means {base_means base_latency followers {now {}}} {
    if {[dict size $now] == 0} {
        set now [measure_pins [dict values $followers]]
    }
    set means {}
    dict for {root sink} $followers {
        dict set means $root [expr {[dict get $base_means $root] + [dict get $now $sink] - [dict get $base_latency $sink]}]
    }
    return $means
}

set base_means [measure_all $tree_sinks]
set base_latency $::ceq_latency
set followers {}
dict for {root sinks} $tree_sinks {
    foreach sink $sinks {
        if {[string match */CLK $sink] && [dict exists $base_latency $sink]} {
            dict set followers $root $sink
            break
        }
    }
}

# sram feeds
# Each SRAM pin's buffer is fed from its leaf's input or the net above it,
# with one of five sizes, or from the net above through a BUFx2 or BUFx4
# beside it, whichever brings the pin nearest its tree's mean. One level is
# 35 to 40 ps at SS, and the first layouts of this tree had the SRAM pins 15
# to 26 ps after their tree's mean with a BUFx12 on the leaf's input, and 18
# to 31 ps before it one level higher. Sizes below BUFx6f at the pin are left
# out, since a BUFx4 gave it 45 ps of slew at TT against sign-off's 60 ps.
proc set_sram_feed {buffer net size prepad} {
    set block [ord::get_db_block]
    set input [[$buffer findITerm A] getNet]
    set driver [$input getFirstOutput]
    [$buffer findITerm A] disconnect
    if {$driver ne "NULL" && [string match clkbuf_sramfeed_* [[$driver getInst] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $input
    }
    if {$prepad eq ""} {
        [$buffer findITerm A] connect $net
    } else {
        set name sramfeed_[string range [$buffer getName] 12 end]
        set feed [odb::dbNet_create $block clknet_$name]
        $feed setSigType CLOCK
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $prepad] clkbuf_$name]
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $feed
        [$buffer findITerm A] connect $feed
        lassign [$buffer getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
    }
    $buffer swapMaster [[ord::get_db] findMaster $size]
}

set feeds {}
dict for {name sram} $srams {
    lassign $sram buffer leaf_net pin
    set net [[$buffer findITerm A] getNet]
    set candidates [list $net]
    set driver [$net getFirstOutput]
    if {![regexp "^$::local_pattern" [$net getName]] && $driver ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend candidates [[[$driver getInst] findITerm A] getNet]
    }
    dict set feeds $name $candidates
    dict for {root sinks} $tree_sinks {
        if {$pin in $sinks} {
            dict set sram_tree $name $root
        }
    }
}
set options {}
foreach level {0 1} {
    foreach size {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
        lappend options [list $level $size ""]
    }
}
lappend options {1 BUFx12_ASAP7_75t_L BUFx2_ASAP7_75t_L} {1 BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set offsets {}
foreach option $options {
    lassign $option level size prepad
    dict for {name candidates} $feeds {
        set_sram_feed [lindex [dict get $srams $name] 0] [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]] \
            $size $prepad
    }
    set pins [lmap {name sram} $srams {lindex $sram 2}]
    set now [measure_pins [concat [dict values $followers] $pins]]
    set means [followed_means $base_means $base_latency $followers $now]
    dict for {name sram} $srams {
        dict set offsets $name $option [expr {[dict get $now [lindex $sram 2]] - [dict get $means [dict get $sram_tree $name]]}]
    }
}
dict for {name candidates} $feeds {
    set best [lindex $options 0]
    dict for {option offset} [dict get $offsets $name] {
        if {abs($offset) < abs([dict get $offsets $name $best])} {
            set best $option
        }
    }
    lassign $best level size prepad
    set net [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
    set_sram_feed [lindex [dict get $srams $name] 0] $net $size $prepad
    utl::info FLW 924 [format "clock: %s fed from %s by %s%s, %.1f ps from its tree's mean" $name [$net getName] \
        [expr {$prepad eq "" ? "" : "$prepad and "}] $size [dict get $offsets $name $best]]
}

# padding of the local trees
# The local trees range from a few dozen sinks to over a thousand, and one
# level of the tree builder is 38 to 44 ps at SS, so every local tree is
# brought to one insertion by pads at its root's output. Each tree gets one
# pad, the deepest then sets the target, and the others get more pads by the
# step that each tree measured, or lose one where they passed it. Last,
# each tree takes the pad count (one less, the same or one more) and the
# size of its newest pad that bring it nearest the target.
set pad_master BUFx4_ASAP7_75t_L
set ::ceq_pads {}

foreach root $::ceq_local_roots {
    add_pad $root $pad_master
}
set base_means [measure_all $tree_sinks]
set base_latency $::ceq_latency
set means $base_means
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps {}
for {set round 1} {$round <= 4} {incr round} {
    set changed {}
    dict for {root mean} $means {
        set step [expr {[dict exists $steps $root] ? [dict get $steps $root] : 20.0}]
        set gap [expr {$target - $mean}]
        if {$gap > 0.5 * $step} {
            set count [expr {max(1, int(round($gap / $step)))}]
            for {set index 0} {$index < $count} {incr index} {
                add_pad $root $pad_master
            }
            dict set changed $root $count
        } elseif {$gap < -0.5 * $step && [llength [dict get $::ceq_pads $root]] > 1} {
            remove_pad $root
            dict set changed $root -1
        }
    }
    if {[dict size $changed] == 0} {
        break
    }
    set before $means
    set means [followed_means $base_means $base_latency $followers]
    dict for {root count} $changed {
        set step [expr {([dict get $means $root] - [dict get $before $root]) / $count}]
        if {$step > 5.0} {
            dict set steps $root $step
        }
    }
    set values [dict values $means]
    utl::info FLW 922 [format "clock: padding round %d, %d trees changed, tree means %.1f to %.1f ps against %.1f ps" \
        $round [dict size $changed] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
}

# last pads
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trials {}
foreach delta {0 1 -1} {
    set applied {}
    dict for {root pads} $::ceq_pads {
        if {$delta > 0} {
            add_pad $root $pad_master
        } elseif {$delta < 0 && [llength $pads] > 1} {
            remove_pad $root
        } elseif {$delta < 0} {
            continue
        }
        lappend applied $root
    }
    foreach size $sizes {
        foreach root $applied {
            [lindex [dict get $::ceq_pads $root] end] swapMaster [[ord::get_db] findMaster $size]
        }
        set means [followed_means $base_means $base_latency $followers]
        foreach root $applied {
            dict set trials $root [list $delta $size] [dict get $means $root]
        }
    }
    foreach root $applied {
        [lindex [dict get $::ceq_pads $root] end] swapMaster [[ord::get_db] findMaster $pad_master]
        if {$delta > 0} {
            remove_pad $root
        } elseif {$delta < 0} {
            add_pad $root $pad_master
        }
    }
}
dict for {root choices} $trials {
    set best {}
    dict for {choice mean} $choices {
        if {[llength $best] == 0 || abs($target - $mean) < abs($target - [dict get $choices $best])} {
            set best $choice
        }
    }
    lassign $best delta size
    if {$delta > 0} {
        add_pad $root $pad_master
    } elseif {$delta < 0} {
        remove_pad $root
    }
    [lindex [dict get $::ceq_pads $root] end] swapMaster [[ord::get_db] findMaster $size]
}
set means [measure_all $tree_sinks]
set values [dict values $means]
utl::info FLW 922 [format "clock: last pads chosen, tree means %.1f to %.1f ps against %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
dict for {root mean} $means {
    utl::info FLW 923 [format "clock: %s %d sinks, %d pads, newest %s, mean %.1f ps at the slow corner" $root \
        [llength [dict get $tree_sinks $root]] [llength [dict get $::ceq_pads $root]] \
        [[[lindex [dict get $::ceq_pads $root] end] getMaster] getName] $mean]
}
dict for {name sram} $srams {
    utl::info FLW 925 [format "clock: %s at %.1f ps, its tree %s at %.1f ps" $name \
        [dict get $::ceq_latency [lindex $sram 2]] [dict get $sram_tree $name] [dict get $means [dict get $sram_tree $name]]]
}

# port budgets against the built tree
# The constraints are read again now that the tree exists, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CEQ_SDC)
estimate_parasitics -placement

# axi4-lite root delay
# The s_axil_aclk tree is far smaller than the clk tree, so buffers are added at
# its root until its mean arrival at SS, the middle of the divider's source
# latency included, reaches that of clk. Hold between the domains then sees at
# most half the divider's range.
set port [$block findBTerm s_axil_aclk]
set root [$port getNet]
set root_x [expr {[[$port getBBox] xMin] / 1000.0}]
set root_y [expr {[[$block getCoreArea] yMax] / 1000.0 - 2.0}]
set ::ceq_root_buffers 0
set target [mean_clock_arrival clk slow]
set start [mean_clock_arrival s_axil_aclk slow]
proc ceq_root_delay {net count x y} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list $x $y] \
            -buffer_name axil_root_delay_[incr ::ceq_root_buffers]
    }
    estimate_parasitics -placement
}
ceq_root_delay [$root getName] 1 $root_x $root_y
set arrival [mean_clock_arrival s_axil_aclk slow]
set step [expr {max($arrival - $start, 1.0)}]
while {$target - $arrival > $step} {
    set count [expr {max(1, int(0.7 * ($target - $arrival) / $step))}]
    ceq_root_delay [$root getName] $count $root_x $root_y
    set arrival [mean_clock_arrival s_axil_aclk slow]
}
utl::info FLW 915 [format "clock: %d buffers at the s_axil_aclk root, mean arrival %.1f ps against %.1f ps for clk" \
    $::ceq_root_buffers $arrival $target]

# test enable of the clock gates
# The constraints hold scan_mode at 0, so no repair sees its net, which
# reaches the test-enable pins of the root gates and of their clones at the
# 16 taps: in release_s13 two buffers drove them with 415.6 ps of slew at SS
# against 320 ps, and the sign-off's electrical group failed. Its slew and
# capacitance are repaired here with the case analysis lifted (on
# release_s13's tree stage database: 2,120.1 -> 103.9 ps, 21 buffers; in
# the tree stage of run ctsC of cts_s13, 105.1 ps).
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

repair_timing_helper
detailed_placement
check_placement -verbose
