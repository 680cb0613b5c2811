proc fail {message} {
    puts "clock groups: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "corner"}]
set parasitics [read_clock_session]

# insertion is counted from the clock port, as in scripts/check_clock.tcl: the
# mean of early and late arrival less the middle of the source latency
lassign [clock_source_latency clk] early late
set source [expr {($early + $late) / 2.0}]

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# The local tree of a sink is the root that its clock reaches it through
# (gclk_eq_t5, clk_regs_t12, after flow/clock.tcl), found by walking up the
# buffers from its clock pin.
proc local_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[regexp {^(clk_regs|gclk_[a-z]+)_t\d+$} [$net getName]]} {
            return [$net getName]
        }
        set driver [driver_of $iterm]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set iterm [$driver findITerm A]
    }
}

# Each clk sink is grouped by its local tree, and each SRAM clock pin stands
# alone beside its tree.
set groups {}
set tree_of {}
set unread 0
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set root [local_root $iterm]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$root eq "" || ![string is double -strict $late] || ![string is double -strict $early]} {
        incr unread
        continue
    }
    set value [expr {($early + $late) / 2.0 - $source}]
    set name [get_full_name $pin]
    dict set tree_of $name $root
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups "sram [$inst getName] $root" $value
    } else {
        dict lappend groups "tree $root" $value
    }
}
if {$unread > 0} {
    fail "$unread clk sinks have no local tree or no arrival"
}
foreach kind [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $kind]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "group %s %-44s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $corner $kind \
        [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# the clock paths of the worst setup and hold pair, with derates, uncertainty
# and the source latency range taken out and the root gates' enables cut, as
# scripts/check_clock.tcl measures its skew
# the clock paths of the worst setup and hold pair, timed as
# scripts/check_clock.tcl times its skew
time_tree_only [dict create clk $source]
cut_gate_enables [clock_gates]

# register pairs across local trees
# Every data input of a clk register or SRAM is paired with the clk
# registers in its fan-in, scan inputs left out, and the pairs whose launch
# and capture lie in different local trees are ranked by skew as the check
# times the tree (launch late less capture early for setup, launch early
# less capture late for hold), without the common path's credit, so each
# figure is at or above the timer's own for that pair.
set late_arrival {}
set early_arrival {}
dict for {name root} $tree_of {
    set pin [get_pins $name]
    dict set late_arrival $name [expr {[get_property $pin arrival_max_rise] - $source}]
    dict set early_arrival $name [expr {[get_property $pin arrival_min_rise] - $source}]
}
set setup_pairs {}
set hold_pairs {}
foreach data [all_registers -data_pins -clock [get_clocks clk]] {
    if {[get_property $data lib_pin_name] in {SI SE}} {
        continue
    }
    set capture ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $data] -filter "direction == input"] {
        if {[dict exists $tree_of [get_full_name $candidate]]} {
            set capture [get_full_name $candidate]
        }
    }
    if {$capture eq ""} {
        continue
    }
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {![dict exists $tree_of $launch]} {
            set launch [get_full_name [get_cells -of_objects $start]]/CLK
        }
        if {![dict exists $tree_of $launch] || [dict get $tree_of $launch] eq [dict get $tree_of $capture]} {
            continue
        }
        set pair [list $launch $capture]
        dict set setup_pairs $pair [expr {[dict get $late_arrival $launch] - [dict get $early_arrival $capture]}]
        dict set hold_pairs $pair [expr {[dict get $early_arrival $launch] - [dict get $late_arrival $capture]}]
    }
}
if {[dict size $setup_pairs] == 0} {
    fail "no register pair across local trees"
}
foreach check {setup hold} entries [list [lrange [lsort -real -stride 2 -index 1 -decreasing $setup_pairs] 0 39] \
        [lrange [lsort -real -stride 2 -index 1 $hold_pairs] 0 39]] {
    foreach {pair skew} $entries {
        lassign $pair launch capture
        puts [format "across %s %s %6.1f ps  %s (%s) -> %s (%s)" $corner $check $skew \
            $launch [dict get $tree_of $launch] $capture [dict get $tree_of $capture]]
    }
}
puts [format "across %s %d pairs" $corner [dict size $setup_pairs]]

foreach check {setup hold} delay {max min} {
    set text [report_text "report_clock_skew -$check"]
    if {![regexp {Clock clk\s*\n\s*\S+ source latency (\S+) [^\n]*\n\s*\S+ target latency (\S+)} $text -> launch capture]} {
        fail "no $check pair of clk in report_clock_skew"
    }
    puts "pair $corner $check $launch -> $capture"
    report_checks -from [get_pins $launch] -to [get_cells [file dirname $capture]] -path_delay $delay \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
puts "parasitics   $parasitics"
