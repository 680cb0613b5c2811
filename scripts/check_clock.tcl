set clocks {clk s_axil_aclk}

proc fail {message} {
    puts "clock tree: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "corner"}]
# CHECK_ANALYSIS: on_chip_variation (the default), where a setup check takes
# the launch latency late and the capture latency early (hold the reverse)
# and credits their common path, or single, where a setup check takes both
# late and a hold check both early, and no credit arises. make check-clock
# runs both, in sessions of their own, since switching the analysis after a
# skew report crashed the timer, and the bound holds for both. In each, the
# bound is judged on the worst pair of every register pair of a timed path,
# as the timer's setup and hold checks see it (below); the skew report's
# pair is printed for comparison, since its search does not cover every pair
# (at the tree stage of release 1.1's run the single analysis found a setup
# pair at 36.5 ps where the first reading's worst was 30.9 ps, run cts_s13)
# and for hold it counts the common path's credit against the pair.
set analysis [expr {[info exists ::env(CHECK_ANALYSIS)] ? $::env(CHECK_ANALYSIS) : "on_chip_variation"}]
if {$analysis ni {on_chip_variation single}} {
    fail "CHECK_ANALYSIS is $analysis, not on_chip_variation or single"
}
set parasitics [read_clock_session]

# source latency of each clock, early and late
set source {}
set range {}
foreach clock $clocks {
    lassign [clock_source_latency $clock] early late
    dict set source $clock [expr {($early + $late) / 2.0}]
    dict set range $clock [expr {$late - $early}]
}

# The s_axil_aclk tree is built so that its mean arrival, with the middle of
# the 35 to 110 ps source range (72.5 ps), equals that of clk. Hold between the
# domains then sees 110 - 72.5 = 37.5 ps of late capture in one direction and
# 72.5 - 35 = 37.5 ps of early launch in the other, which is the margin those
# paths are built for. The two means may therefore differ by at most half the
# range, which keeps the clk tree's arrival inside the window of s_axil_aclk
# arrivals at each corner. The divider's own ranges, 35 to 50 ps at FF and 75
# to 110 ps at SS, lie inside that window.
set offset_limit [expr {[dict get $range s_axil_aclk] / 2.0}]
# skew bound, 5% of the clk period in both domains
set skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
if {$offset_limit <= 0.0} {
    fail "the constraints give s_axil_aclk no source latency range"
}

# root clock gates
# Each root gate's enable comes from a flop on an ungated leaf of the tree,
# and the gate stands near the root, so the gating check sees a whole cycle
# less the early clock arrival at the gate. That check is timed by sign-off
# and is not skew between registers, so the gates' enable and test-enable
# pins are cut in this session only, before the skew is measured, and each
# gate's own clock arrival is reported apart.
set gates [clock_gates]
if {[llength $gates] == 0} {
    fail "no clock gate (ICG) in the design"
}

# insertion delay at the flops, from the clock port: the mean of the early and
# late arrival, which cancels the derates, less the middle of the source latency
set means {}
set failures {}
foreach clock $clocks {
    set pins [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]]
    if {[llength $pins] == 0} {
        fail "no register is clocked by $clock"
    }
    set values {}
    set unclocked 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
            incr unclocked
            continue
        }
        lappend values [list [expr {($early + $late) / 2.0 - [dict get $source $clock]}] [get_full_name $pin]]
    }
    if {$unclocked > 0} {
        lappend failures "$unclocked clock pins of $clock have no arrival"
    }
    if {[llength $values] == 0} {
        fail "no arrival at any register of $clock"
    }
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set sum 0.0
    foreach entry $values {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $values]}]
    dict set means $clock $mean
    puts [format "%-12s %s %6d sinks  insertion min %6.1f  max %6.1f  mean %6.1f ps  spread %5.1f ps" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    puts "             earliest $low_pin, latest $high_pin"
    puts [format "figure clock_%s_%s_min_ps %.1f" $corner $clock $low]
    puts [format "figure clock_%s_%s_max_ps %.1f" $corner $clock $high]
    puts [format "figure clock_%s_%s_mean_ps %.1f" $corner $clock $mean]
}

# skew between the registers of timed paths, as the timer finds it, with the
# derates, the uncertainty and the source latency range taken out so that only
# the tree is measured
time_tree_only $source
set_operating_conditions -analysis_type $analysis
set tag [expr {$analysis eq "single" ? "_single" : ""}]

# the gates' arrival, then their enable pins are cut
foreach inst $gates {
    set pin [get_pins [$inst getName]/CLK]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "%-12s %s root gate %s, clock arrival %.1f ps" clk $corner [$inst getName] \
        [expr {($early + $late) / 2.0 - [dict get $source clk]}]]
}
cut_gate_enables $gates
foreach check {setup hold} {
    set text [report_text "report_clock_skew -$check"]
    foreach clock $clocks {
        set pattern "Clock $clock\\s*\\n\\s*(\\S+) source latency (\\S+) \[^\\n\]*\\n\\s*(\\S+) target latency (\\S+) ((?:(?!Clock )\[^\\n\]*\\n)*?)\\s*(-?\[0-9.\]+) $check skew"
        if {![regexp $pattern $text -> source_latency launch target_latency capture between skew]} {
            fail "no $check skew of $clock in report_clock_skew"
        }
        puts [format "%-12s %s %s skew %6.1f ps in the timer's skew report, %s analysis" \
            $clock $corner $check $skew [string map {_ -} $analysis]]
        puts "             from $launch to $capture"
        # For hold, the timer's skew report takes the common path's credit off
        # the skew where its hold check adds it to the capture side (a path
        # report's clock reconvergence pessimism is negative for hold), so its
        # hold skew is 2 x CRPR beyond the skew of that pair as the hold check
        # sees it. The report's figure and this pair's figure with the credit
        # as the check applies it are printed; the bound is judged below.
        set crpr 0.0
        if {[regexp {\n\s*(-?[0-9.]+) CRPR} "\n$between" -> crpr]} {
            set crpr [expr {abs($crpr)}]
        }
        set paired [expr {$check eq "setup" ? $source_latency + $target_latency - $crpr : $source_latency + $target_latency + $crpr}]
        puts [format "             launch %.1f ps, capture %.1f ps, CRPR %.1f ps; with the credit as the %s check applies it %.1f ps" \
            $source_latency [expr {-$target_latency}] $crpr $check $paired]
        puts [format "figure clock_%s_%s_%s%s_pair_skew_ps %.1f" $corner $clock $check $tag $paired]
        puts [format "figure clock_%s_%s_%s%s_report_skew_ps %.1f" $corner $clock $check $tag $skew]
    }
}

# Every pair, with the credit as the checks apply it
# The skew report above searches pairs by its own measure, which is not
# exhaustive and, for hold, counts the common path's credit against the pair.
# Here the timer's own setup and hold checks give the skew of every register
# pair of a timed path: every timing arc outside the clock network (clock to
# output, logic, data wires) and every setup and hold time is set to 0, so a
# path's hold slack is its launch latency less its capture latency, with the
# common path credited as the hold check credits it, and its setup slack is
# the capture period less that difference, again credited. The worst slack of
# each check over the register pairs of one clock is then that clock's worst
# pair. The bound is judged on these figures. Paths under a multicycle
# exception read their extra cycles as slack and are never the worst here.
set scene [sta::cmd_scene]
set zeroed 0
set kept 0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
    set vertex [$vertices next]
    set from_clock [sta::is_clock [$vertex pin]]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[sta::timing_role_is_check $role]} {
            if {$role ni {setup hold}} {
                continue
            }
        } elseif {$from_clock && [sta::is_clock [$edge to_pin]]} {
            incr kept
            continue
        }
        foreach arc [$edge timing_arcs] {
            sta::set_arc_delay $edge $arc $scene min_max 0.0
        }
        incr zeroed
    }
    $edges finish
}
$vertices finish
puts [format "pairs        %s %d timing edges outside the clock network set to 0, %d clock network edges kept" $corner $zeroed $kept]
if {$zeroed == 0 || $kept == 0} {
    fail "$corner: no timing edge set to 0 or none kept ($zeroed, $kept)"
}
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set from [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]]
    set to [all_registers -data_pins -edge_triggered -clock [get_clocks $clock]]
    foreach check {setup hold} {
        set ends [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
            -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            fail "$corner: no $check path between registers of $clock with the data delays set to 0"
        }
        # one path for each path group: the worst of them
        set end [lindex $ends 0]
        foreach other $ends {
            if {[$other slack] < [$end slack]} {
                set end $other
            }
        }
        set slack [sta::time_sta_ui [$end slack]]
        set capture [get_full_name [$end pin]]
        set launch [get_full_name [[[$end path] start_path] pin]]
        set skew [expr {$check eq "setup" ? $period - $slack : $slack}]
        puts [format "%-12s %s %s skew %6.1f ps, worst of every register pair with the credit as the %s check applies it, %s analysis, limit %.1f ps" \
            $clock $corner $check $skew $check [string map {_ -} $analysis] $skew_limit]
        # the data path's delays are 0, so its arrival is the launch latency;
        # the required time is the capture latency with the credit (and, for
        # setup, one period)
        set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - [dict get $source $clock]}]
        set required [expr {[sta::time_sta_ui [$end data_required_time]] - [dict get $source $clock]
            - ($check eq "setup" ? $period : 0.0)}]
        puts [format "             from %s to %s, launch %.1f ps, capture %.1f ps with the credit" \
            $launch $capture $arrival $required]
        puts [format "figure clock_%s_%s_%s%s_skew_ps %.1f" $corner $clock $check $tag $skew]
        if {abs($skew) > $skew_limit} {
            lappend failures [format "%s %s skew %.1f ps beyond %.1f ps" $clock $check $skew $skew_limit]
        }
    }
}

# the two trees' means, with the middle of the divider's range
set offset [expr {[dict get $means s_axil_aclk] + [dict get $source s_axil_aclk] - [dict get $means clk]}]
puts [format "offset       %s s_axil_aclk mean + %.1f ps source - clk mean = %.1f ps, limit %.1f ps" \
    $corner [dict get $source s_axil_aclk] $offset $offset_limit]
puts [format "figure clock_%s_offset_ps %.1f" $corner $offset]
if {abs($offset) > $offset_limit} {
    lappend failures [format "the means differ by %.1f ps beyond %.1f ps" $offset $offset_limit]
}
puts "parasitics   $parasitics"

if {[llength $failures] > 0} {
    fail "$corner, [string map {_ -} $analysis] analysis: [join $failures {; }]"
}
puts "clock tree: pass at $corner, [string map {_ -} $analysis] analysis"
