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

# Each clk sink is grouped by the tree that its leaf buffer names (regs for
# the ungated tree, eq, est, inv, wgt behind the root gates) and by what
# drives that leaf buffer: a repeater of flow/post_clock.tcl, the tree
# builder's own branch buffer (plain), or an SRAM pin's own buffer.
set groups {}
set unread 0
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set leaf [driver_of [$inst findITerm [get_property $pin lib_pin_name]]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$leaf eq "NULL" || ![string is double -strict $late] || ![string is double -strict $early]} {
        incr unread
        continue
    }
    set parent [driver_of [$leaf findITerm A]]
    set parent_name [expr {$parent eq "NULL" ? "" : [$parent getName]}]
    if {[string match clkbuf_sram_* [$leaf getName]]} {
        set kind "sram [$inst getName]"
    } elseif {[string match clkbuf_repeat_* $parent_name]} {
        set kind "repeat [lindex [split [$leaf getName] _] end]"
    } else {
        set kind "plain [lindex [split [$leaf getName] _] end]"
    }
    dict lappend groups $kind [expr {($early + $late) / 2.0 - $source}]
}
if {$unread > 0} {
    fail "$unread clk sinks have no leaf buffer or no arrival"
}
foreach kind [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $kind]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "group %s %-28s %6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $corner $kind \
        [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# the clock paths of the worst setup and hold pair, with derates, uncertainty
# and the source latency range taken out and the root gates' enables cut, as
# scripts/check_clock.tcl measures its skew
# the clock paths of the worst setup and hold pair, timed as
# scripts/check_clock.tcl times its skew
time_tree_only [dict create clk $source]
cut_gate_enables [clock_gates]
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
