set clocks {clk s_axil_aclk}

proc fail {message} {
    puts "domains: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

need_files {REPORT_DB REPORT_SPEF REPORT_SDC} isfile
need_libraries REPORT_LIBS
foreach library $::env(REPORT_LIBS) {
    if {![file isfile $library]} {
        fail "no library $library"
    }
}
if {![info exists ::env(REPORT_OUT)] || $::env(REPORT_OUT) eq ""} {
    fail "REPORT_OUT names no listing to write"
}
set merge [expr {[info exists ::env(REPORT_JOIN)] && $::env(REPORT_JOIN) ne ""}]
if {$merge && ![file isfile $::env(REPORT_JOIN)]} {
    fail "REPORT_JOIN names no file"
}
if {$merge && (![info exists ::env(REPORT_TABLE)] || $::env(REPORT_TABLE) eq "")} {
    fail "REPORT_TABLE names no table to write"
}

# setup at SS, hold at FF
lassign [report_corner] corner check delay

read_design $::env(REPORT_DB) $::env(REPORT_LIBS) $::env(REPORT_SPEF)
source_constraints $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# A SPEF of another database leaves drivers without parasitics, which would
# read as short wires and good hold. Drivers that reach no load, such as the
# tree's dummy loads and unused macro outputs, have no wire to annotate.
proc loaded {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
        fail "no pin or port $name in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

set counts {}
set names {}
set kind ""
foreach line [split [report_text {report_parasitic_annotation -report_unannotated}] \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number kind]} {
        dict set counts $kind $number
        dict set names $kind {}
    } elseif {$line ne ""} {
        if {$kind eq ""} {
            fail "unparsed line in report_parasitic_annotation: $line"
        }
        dict lappend names $kind $line
    }
}
set missing {}
foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counts $kind] || [llength [dict get $names $kind]] != [dict get $counts $kind]} {
        fail "report_parasitic_annotation gives no full list of $kind drivers"
    }
    foreach name [dict get $names $kind] {
        if {[loaded $name]} {
            lappend missing $name
        }
    }
}
set count [dict get $counts unannotated]
set partial [dict get $counts "partially unannotated"]
puts "domains: $corner parasitics [file tail $::env(REPORT_SPEF)], [llength $missing] driving nets with loads not annotated\
    ($count drivers unannotated, $partial partially, the rest drive nothing)"
if {[llength $missing] > 0} {
    fail "the SPEF does not cover the database: [lrange $missing 0 9]"
}

# worst path into each endpoint, each way
set listing {}
foreach {from to} [list {*}$clocks {*}[lreverse $clocks]] {
    set direction "$from->$to"
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "$direction: no slack on the path to [get_full_name [get_property $end endpoint]]"
        }
        lappend listing [list $direction $check $corner $slack \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    puts "domains: $corner worst $check path $direction"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format full_clock -digits 1
}

set out [open $::env(REPORT_OUT) w]
foreach entry $listing {
    puts $out [join $entry " "]
}
close $out

# summary of one or both corners
proc summary {listing} {
    global clocks
    set lines {}
    foreach {check corner} {hold FF setup SS} {
        set entries [lsort -real -index 3 [lsearch -all -inline -exact -index 1 $listing $check]]
        if {[llength $entries] == 0} {
            continue
        }
        foreach {from to} [list {*}$clocks {*}[lreverse $clocks]] {
            set way [lsearch -all -inline -exact -index 0 $entries "$from->$to"]
            if {[llength $way] == 0} {
                lappend lines [format "%-5s at %s  %-16s   0 endpoints" $check $corner "$from->$to"]
                continue
            }
            lassign [lindex $way 0] - - - slack endpoint startpoint
            lappend lines [format "%-5s at %s  %-16s %3d endpoints  worst %7.1f ps  %s from %s" \
                $check $corner "$from->$to" [llength $way] $slack $endpoint $startpoint]
        }
        lappend lines "10 worst $check endpoints at $corner:"
        foreach entry [lrange $entries 0 9] {
            lassign $entry direction - - slack endpoint startpoint
            lappend lines [format "  %7.1f ps  %-16s %s from %s" $slack $direction $endpoint $startpoint]
        }
    }
    return $lines
}

if {!$merge} {
    foreach line [summary $listing] {
        puts "domains: $line"
    }
}
foreach {from to} [list {*}$clocks {*}[lreverse $clocks]] {
    if {[llength [lsearch -all -exact -index 0 $listing "$from->$to"]] == 0} {
        fail "$corner: no $check path from $from to $to"
    }
}

# The second session joins the listing of the first, so that each endpoint
# carries its hold slack at FF and its setup slack at SS.
if {!$merge} {
    puts "domains: $corner listing in $::env(REPORT_OUT)"
    exit 0
}
set other {}
set input [open $::env(REPORT_JOIN)]
while {[gets $input line] >= 0} {
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 3]] || [lindex $line 2] eq $corner
            || [lindex $line 1] ni {hold setup}} {
        fail "unparsed line in $::env(REPORT_JOIN): $line"
    }
    lappend other $line
}
close $input
if {[llength $other] == 0} {
    fail "$::env(REPORT_JOIN) lists no path"
}
set both [concat $other $listing]

set slacks {}
foreach entry $both {
    lassign $entry direction check - slack endpoint startpoint
    dict set slacks [list $direction $endpoint] $check [list $slack $startpoint]
}
set table {}
set single 0
dict for {key checks} $slacks {
    lassign $key direction endpoint
    set order [expr {[dict exists $checks hold] ? [lindex [dict get $checks hold] 0] : 1e9}]
    set row [list $direction $order $endpoint]
    foreach check {hold setup} {
        if {[dict exists $checks $check]} {
            lassign [dict get $checks $check] slack startpoint
            lappend row [format %.1f $slack] $startpoint
        } else {
            lappend row - -
            incr single
        }
    }
    lappend table $row
}

set out [open $::env(REPORT_TABLE) w]
foreach line [summary $both] {
    puts "domains: $line"
    puts $out $line
}
puts $out ""
puts $out [format "%-16s %8s %8s  %s" direction "hold FF" "setup SS" "endpoint, hold startpoint, setup startpoint"]
foreach row [lsort -index 0 [lsort -real -index 1 [lsort -index 2 $table]]] {
    lassign $row direction - endpoint hold hold_start setup setup_start
    puts $out [format "%-16s %8s %8s  %s %s %s" $direction $hold $setup $endpoint $hold_start $setup_start]
}
close $out
puts "domains: [llength $table] endpoints in $::env(REPORT_TABLE), $single timed at one corner only"
