# Local tree pads on the extracted routed database
# Sourced by flow/eco_repair.tcl before its repairs, with the routed wires'
# extraction loaded. The pads of flow/post_clock.tcl bring every local tree to
# one insertion on placement estimates, but the trunk's routed wires shift the
# taps apart: in dev_s12 the tree means moved by -18.1 to +4.4 ps from the
# tree stage to the extraction, by tap (the west taps early), and the SRAM pin
# of u_user 18.9 ps. Here each tree takes the sizes of its newest pad and of
# its other pads that bring its mean at the slow corner nearest one target,
# and each SRAM pin's buffer the size that brings the pin nearest its tree's
# mean. Only cell sizes change; the resized cells are legalized and their
# nets routed again with the rest.

source [file join $::env(PROJECT) flow clock_trees.tcl]

set eco_corner slow
if {$eco_corner ni $::env(CORNERS)} {
    error "eco clock: no $eco_corner corner among $::env(CORNERS)"
}

# local roots, their trees' sinks and their pads, newest last
set eco_roots {}
foreach net [$block getNets] {
    if {[regexp "^$::local_pattern" [$net getName]]} {
        lappend eco_roots [$net getName]
    }
}
if {[llength $eco_roots] == 0} {
    error "eco clock: no local tree root in the design"
}
set ::ceq_pads {}
set eco_tree_sinks {}
foreach root $eco_roots {
    dict set eco_tree_sinks $root [dict get [local_tree $root] sinks]
    set numbered {}
    foreach inst [$block getInsts] {
        if {[regexp "^clkbuf_pad_(\\d+)_$root\$" [$inst getName]  -> index]} {
            lappend numbered [list $index $inst]
        }
    }
    if {[llength $numbered] == 0} {
        error "eco clock: $root has no pad"
    }
    dict set ::ceq_pads $root [lmap entry [lsort -integer -index 0 $numbered] {lindex $entry 1}]
}

# SRAM pin buffers and the tree of each
set eco_srams {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} {
        continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
    }
    dict for {root sinks} $eco_tree_sinks {
        if {$pin in $sinks} {
            dict set eco_srams [$inst getName] [list $inst $pin $root]
        }
    }
    if {![dict exists $eco_srams [$inst getName]]} {
        error "eco clock: [$inst getName] drives no SRAM pin of a local tree"
    }
}

# latencies of every register and SRAM clock pin at the slow corner, in ps
proc eco_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set ::eco_pins [sta::get_full_name $pin] $pin
        dict set found [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners $::eco_corner]]
    }
    return $found
}

# latencies of some pins after a change: their arrivals are brought up to
# date level by level, not the whole design's
proc eco_pin_latencies {names} {
    set found {}
    foreach name $names {
        set pin [dict get $::eco_pins $name]
        get_property $pin arrival_max_rise
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict set found $name [sta::time_sta_ui [dict get $times clk $::eco_corner]]
    }
    return $found
}

proc eco_means {latency tree_sinks} {
    set means {}
    dict for {root sinks} $tree_sinks {
        set values [lmap sink $sinks {
            if {![dict exists $latency $sink] || ![string match */CLK $sink]} {
                continue
            }
            dict get $latency $sink
        }]
        if {[llength $values] == 0} {
            error "eco clock: no register latency in the tree of $root"
        }
        dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

set ::eco_corner $eco_corner
set ::eco_pins {}
set base_latency [eco_latencies]
set base_means [eco_means $base_latency $eco_tree_sinks]
set all_values {}
dict for {root sinks} $eco_tree_sinks {
    foreach sink $sinks {
        if {[string match */CLK $sink] && [dict exists $base_latency $sink]} {
            lappend all_values [dict get $base_latency $sink]
        }
    }
}
set target [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
set values [dict values $base_means]
puts [format "eco clock: %d local trees, means %.1f to %.1f ps at the slow corner, target %.1f ps (mean of %d sinks)" \
    [llength $eco_roots] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target [llength $all_values]]

# one register of each tree follows its tree's mean
set followers {}
dict for {root sinks} $eco_tree_sinks {
    foreach sink $sinks {
        if {[string match */CLK $sink] && [dict exists $base_latency $sink]} {
            dict set followers $root $sink
            break
        }
    }
}
proc eco_followed_means {base_means base_latency followers} {
    set now [eco_pin_latencies [dict values $followers]]
    set means {}
    dict for {root sink} $followers {
        dict set means $root [expr {[dict get $base_means $root] + [dict get $now $sink] - [dict get $base_latency $sink]}]
    }
    return $means
}

# trials: every tree at once, one pair of sizes a trial
# Only sizes change, since a pad added or removed leaves its nets without
# extracted parasitics, which made every tree read about 4 ps early in a
# trial on dev_s12's database. The newest pad takes one of six sizes and
# the tree's other pads another.
set pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set original {}
dict for {root pads} $::ceq_pads {
    dict set original $root [lmap pad $pads {[$pad getMaster] getName}]
}
proc eco_set_pads {root rest newest} {
    set pads [dict get $::ceq_pads $root]
    foreach pad [lrange $pads 0 end-1] {
        $pad swapMaster [[ord::get_db] findMaster $rest]
    }
    [lindex $pads end] swapMaster [[ord::get_db] findMaster $newest]
}
set trials {}
foreach rest $pad_sizes {
    foreach newest $pad_sizes {
        set applied {}
        dict for {root pads} $::ceq_pads {
            if {[llength $pads] == 1 && $rest ne [lindex $pad_sizes 0]} {
                continue
            }
            eco_set_pads $root $rest $newest
            lappend applied $root
        }
        set means [eco_followed_means $base_means $base_latency $followers]
        foreach root $applied {
            dict set trials $root [list $rest $newest] [dict get $means $root]
        }
    }
}
dict for {root masters} $original {
    foreach pad [dict get $::ceq_pads $root] master $masters {
        $pad swapMaster [[ord::get_db] findMaster $master]
    }
}

# The target
# A pad drives one small load, where a larger size is the slower (on the
# release run's database BUFx2 to BUFx8 at the newest pad moved a tree by
# about +6 ps), so the trees that are early with their largest pads can
# come no later. The target is the time nearest the mean of all sinks among
# those that bring the farthest tree nearest, each tree taking its nearest
# choice, its present sizes among them.
proc eco_reach {choices now time} {
    set best [expr {abs($time - $now)}]
    foreach mean [dict values $choices] {
        set best [expr {min($best, abs($time - $mean))}]
    }
    return $best
}
set sink_mean $target
set best_reach -1
for {set step -300} {$step <= 300} {incr step} {
    set time [expr {$sink_mean + $step / 10.0}]
    set reach 0.0
    dict for {root choices} $trials {
        set reach [expr {max($reach, [eco_reach $choices [dict get $base_means $root] $time])}]
    }
    if {$best_reach < 0 || $reach < $best_reach - 1e-9
            || (abs($reach - $best_reach) < 1e-9 && abs($time - $sink_mean) < abs($target - $sink_mean))} {
        set best_reach $reach
        set target $time
    }
}
puts [format "eco clock: target %.1f ps, every tree within %.1f ps of it (mean of the sinks %.1f ps)" \
    $target $best_reach $sink_mean]

# A tree changes only where that brings it over 1 ps nearer the target.
set changed 0
dict for {root choices} $trials {
    set now [dict get $base_means $root]
    set best {}
    dict for {choice mean} $choices {
        if {[llength $best] == 0 || abs($target - $mean) < abs($target - [dict get $choices $best])} {
            set best $choice
        }
    }
    if {abs($target - [dict get $choices $best]) > abs($target - $now) - 1.0} {
        continue
    }
    lassign $best rest newest
    eco_set_pads $root $rest $newest
    incr changed
    puts [format "eco clock: %s pads %s, newest %s: %.1f -> %.1f ps" $root \
        [expr {[llength [dict get $::ceq_pads $root]] > 1 ? $rest : "-"}] $newest $now [dict get $choices $best]]
}

# SRAM pins against their trees' new means
set latency [eco_latencies]
set means [eco_means $latency $eco_tree_sinks]
set sram_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sram_trials {}
set sram_before {}
dict for {name sram} $eco_srams {
    dict set sram_before $name [[[lindex $sram 0] getMaster] getName]
}
foreach size $sram_sizes {
    dict for {name sram} $eco_srams {
        [lindex $sram 0] swapMaster [[ord::get_db] findMaster $size]
    }
    set now [eco_pin_latencies [lmap {name sram} $eco_srams {lindex $sram 1}]]
    dict for {name sram} $eco_srams {
        lassign $sram inst pin root
        dict set sram_trials $name $size [expr {[dict get $now $pin] - [dict get $means $root]}]
    }
}
dict for {name sram} $eco_srams {
    lassign $sram inst pin root
    set before [dict get $sram_before $name]
    set best [expr {[dict exists $sram_trials $name $before] ? $before : [lindex $sram_sizes 0]}]
    dict for {size offset} [dict get $sram_trials $name] {
        if {abs($offset) < abs([dict get $sram_trials $name $best])} {
            set best $size
        }
    }
    if {abs([dict get $sram_trials $name $best]) > abs([expr {[dict get $latency $pin] - [dict get $means $root]}]) - 1.0} {
        set best $before
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco clock: %s %s -> %s, %.1f -> %.1f ps from the mean of %s" $name $before $best \
        [expr {[dict get $latency $pin] - [dict get $means $root]}] [dict get $sram_trials $name $best] $root]
}

set latency [eco_latencies]
set means [eco_means $latency $eco_tree_sinks]
dict for {root mean} $means {
    puts [format "eco clock: %s %d sinks, %d pads, newest %s, mean %.1f ps (%.1f ps before)" $root \
        [llength [dict get $eco_tree_sinks $root]] [llength [dict get $::ceq_pads $root]] \
        [[[lindex [dict get $::ceq_pads $root] end] getMaster] getName] $mean [dict get $base_means $root]]
}
set values [dict values $means]
puts [format "eco clock: %d trees changed, means %.1f to %.1f ps against %.1f ps" $changed \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

# Each size change above marked the nets of the swapped cell for new
# estimates, a state that the repairs refuse (EST-0104 in the first ECO stage
# with this step). Every net is estimated and the extraction read again, as
# at the start of the round, so the swapped pads' nets keep their extracted
# wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
