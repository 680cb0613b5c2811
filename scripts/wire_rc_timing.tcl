proc fail {message} {
    puts "wire rc timing: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

need_files {REPORT_DB REPORT_SPEF REPORT_SDC REPORT_RC} isfile
need_libraries REPORT_LIBS
if {![info exists ::env(REPORT_OUT)] || $::env(REPORT_OUT) eq ""} {
    fail "REPORT_OUT names no listing to write"
}
lassign [report_corner] corner check delay
set count [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 100}]
set before_db [expr {[info exists ::env(REPORT_BEFORE_DB)] ? $::env(REPORT_BEFORE_DB) : ""}]
if {$before_db ne "" && ![file isfile $before_db]} {
    fail "REPORT_BEFORE_DB names no file"
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

# database before the repair round
# Its cells and connections give the nets that the round estimated: those of
# every new, moved or resized cell, flavour swaps included, and those whose
# terminals changed.
if {$before_db ne ""} {
    set old [odb::dbDatabase_create]
    odb::read_db $old $before_db
    set old_block [[$old getChip] getBlock]
    set cells_before [dict create]
    foreach inst [$old_block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set cells_before [$inst getName] [cell_state $inst]
        }
    }
    set terms_before [dict create]
    foreach net [$old_block getNets] {
        if {![$net isSpecial]} {
            dict set terms_before [$net getName] [net_terms $net]
        }
    }
    odb::dbDatabase_destroy $old
}

read_db $::env(REPORT_DB)
foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
source $::env(REPORT_RC)
source_constraints $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set estimated [dict create]
if {$before_db ne ""} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set estimated [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net])} {
            dict set estimated $name 1
        }
    }
    puts "wire rc timing: [dict size $estimated] nets changed by the round"
}

# a copy of the SPEF without the nets that the round estimated
proc spef_without {source target nets} {
    set names [dict create]
    dict for {name value} $nets {
        dict set names [string map {\\ {}} $name] 1
    }
    set in [open $source r]
    set out [open $target w]
    set map [dict create]
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set key [lindex [split $line] 1]
            set name [string map {\\ {}} [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]]
            set skip [dict exists $names $name]
            incr dropped $skip
        } elseif {[regexp {^(\*[0-9]+) (.+)$} $line -> key name]} {
            dict set map $key $name
        }
        if {!$skip} {
            puts $out $line
        }
        if {$skip && [string match {\*END*} $line]} {
            set skip 0
        }
    }
    close $in
    close $out
    return $dropped
}

proc worst_endpoints {count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $::delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [$path_end pin]
    }
    return [lrange $ends 0 [expr {$count - 1}]]
}

proc view_figures {name} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $::delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $::delay]]
    set slacks {}
    foreach pin $::endpoints {
        lappend slacks [get_property $pin slack_$::delay]
    }
    dict set ::views $name [list $worst $total $slacks]
}

# extraction first, for the endpoints
read_spef $::env(REPORT_SPEF)
set endpoints [worst_endpoints $count]
set views [dict create]
view_figures extracted
puts "wire rc timing: [llength $endpoints] worst $check endpoints, worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]] ps extracted"

# estimate_parasitics replaces every net's parasitics, the SPEF's included
estimate_parasitics -placement
view_figures placement
estimate_parasitics -global_routing
view_figures global_route

# placement estimates on the signal nets, extraction on the clock nets
set signals [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set signals [$net getName] 1
    }
}
set clocks_only [file rootname $::env(REPORT_OUT)]_clock.spef
spef_without $::env(REPORT_SPEF) $clocks_only $signals
estimate_parasitics -placement
read_spef $clocks_only
view_figures signal_placement
file delete $clocks_only

if {$before_db ne ""} {
    set kept [file rootname $::env(REPORT_OUT)]_kept.spef
    set dropped [spef_without $::env(REPORT_SPEF) $kept $estimated]
    puts "wire rc timing: $dropped nets left out of $kept"
    estimate_parasitics -placement
    read_spef $kept
    view_figures round
    estimate_parasitics -global_routing
    read_spef $kept
    view_figures round_global_route
    file delete $kept
    set listing [open [file rootname $::env(REPORT_OUT)]_round.nets w]
    puts $listing [join [lsort [dict keys $estimated]] \n]
    close $listing
}

# listing: one line a view, then one line an endpoint
set out [open $::env(REPORT_OUT) w]
set extracted_slacks [lindex [dict get $views extracted] 2]
puts $out "view,worst,tns,at_extracted_worst,mean_difference,largest_difference,difference_spread"
dict for {name figures} $views {
    lassign $figures worst total slacks
    set differences {}
    foreach slack $slacks reference $extracted_slacks {
        lappend differences [expr {$slack - $reference}]
    }
    set sum 0.0
    set largest 0.0
    foreach difference $differences {
        set sum [expr {$sum + $difference}]
        if {abs($difference) > abs($largest)} {
            set largest $difference
        }
    }
    set mean [expr {$sum / [llength $differences]}]
    set squares 0.0
    foreach difference $differences {
        set squares [expr {$squares + ($difference - $mean) ** 2}]
    }
    set spread [expr {sqrt($squares / [llength $differences])}]
    puts $out [join [list $name [format %.1f $worst] [format %.1f $total] [format %.1f [lindex $slacks 0]] \
        [format %.1f $mean] [format %.1f $largest] [format %.1f $spread]] ,]
    puts "wire rc timing: $corner $check $name worst [format %.1f $worst] ps, tns [format %.1f $total] ps,\
        at the extracted worst [format %.1f [lindex $slacks 0]] ps, mean difference [format %.1f $mean] ps"
}
puts $out ""
puts $out "endpoint,[join [dict keys $views] ,]"
for {set i 0} {$i < [llength $endpoints]} {incr i} {
    set row [list [get_full_name [lindex $endpoints $i]]]
    dict for {name figures} $views {
        lappend row [format %.1f [lindex [lindex $figures 2] $i]]
    }
    puts $out [join $row ,]
}
close $out
