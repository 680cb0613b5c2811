proc fail {message} {
    puts "layers: FAIL $message"
    exit 1
}

if {![info exists ::env(REPORT_DB)] || ![file isfile $::env(REPORT_DB)]} {
    fail "REPORT_DB names no file"
}
if {![info exists ::env(REPORT_OUT)] || $::env(REPORT_OUT) eq ""} {
    fail "REPORT_OUT names no listing to write"
}
set macros {u_est_a/u_macro u_est_b/u_macro}
if {[info exists ::env(REPORT_MACROS)] && $::env(REPORT_MACROS) ne ""} {
    set macros $::env(REPORT_MACROS)
}
set buses {wd_in addr_in}

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sram outlines
set outlines {}
set summary {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        set box [$inst getBBox]
        dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend summary [format "outline %-16s %-16s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f um" \
            [$inst getName] [$master getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {[dict size $outlines] == 0} {
    fail "no fakeram macro in the database"
}
foreach name $macros {
    if {![dict exists $outlines $name]} {
        fail "$name is not a fakeram macro of the database"
    }
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}

# the length of a segment's centre line inside a box, in database units
proc inside {x0 y0 x1 y1 box} {
    lassign $box left bottom right top
    if {$x0 == $x1} {
        if {$x0 <= $left || $x0 >= $right} {
            return 0
        }
        return [expr {max(0, min(max($y0, $y1), $top) - max(min($y0, $y1), $bottom))}]
    }
    if {$y0 <= $bottom || $y0 >= $top} {
        return 0
    }
    return [expr {max(0, min(max($x0, $x1), $right) - max(min($x0, $x1), $left))}]
}

proc accumulate {variable length args} {
    upvar 1 $variable sums
    set sum [expr {[info exists sums] && [dict exists $sums {*}$args] ? [dict get $sums {*}$args] : 0}]
    dict set sums {*}$args [expr {$sum + $length}]
}

# write-data and address nets of each macro
# A write-data net can reach the same bit of both macros, so the nets are
# gathered first and each is measured once.
set nets {}
set pins {}
foreach name $macros {
    set count 0
    foreach iterm [[$block findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        set bus [regsub {\[\d+\]$} [$mterm getName] {}]
        if {$bus ni $buses || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        incr count
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$name/[$mterm getName] is not connected"
        }
        dict set nets [$net getName] $net
        dict lappend pins [$net getName] "$name/[$mterm getName]"
    }
    if {$count == 0} {
        fail "$name has no [join $buses { or }] input pin"
    }
    puts "layers: $name, $count write-data and address pins"
}

# Each net is summed in the group of the macros that it reaches.
set rows {}
set totals {}
set over {}
set interior {}
set members {}
# The router runs some nets on M5 and M7 along a macro's pin edge, a few
# tenths of a micron inside its outline, to reach the M4 pins. A second sum
# leaves out a band of REPORT_INSET (1 um) at the edges, so that it counts
# only wires across the macro.
set inset [expr {round(([info exists ::env(REPORT_INSET)] ? $::env(REPORT_INSET) : 1.0) * $dbu)}]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
dict for {name net} $nets {
    set reached {}
    foreach pin [dict get $pins $name] {
        lappend reached [lindex [split $pin /] 0]
    }
    set group "into [join [lsort -unique $reached] { and }]"
    dict incr members $group
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net $name to [dict get $pins $name] has no routed wire"
    }
    set lengths {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $shape]} {
            set segment [$shape cget -shape]
            set point [$shape cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[$segment isSegment]} {
                set layer [[$shape cget -layer] getName]
                dict incr lengths $layer [expr {abs($next_x - $x) + abs($next_y - $y)}]
                dict for {outline box} $outlines {
                    lassign $box left bottom right top
                    foreach part {over interior} margin [list 0 $inset] {
                        set length [inside $x $y $next_x $next_y \
                            [list [expr {$left + $margin}] [expr {$bottom + $margin}] [expr {$right - $margin}] [expr {$top - $margin}]]]
                        if {$length > 0} {
                            accumulate $part $length $group $outline $layer
                        }
                    }
                }
            }
            set x $next_x
            set y $next_y
        }
    }
    if {[dict size $lengths] == 0} {
        fail "net $name to [dict get $pins $name] has no wire segment"
    }
    dict for {layer length} $lengths {
        accumulate totals $length $group $layer
        accumulate totals $length "all nets" $layer
    }
    lappend rows [list $name [dict get $pins $name] $lengths]
}
dict set members "all nets" [dict size $nets]

# The columns run from the lowest to the highest layer that any of these nets uses.
set used {}
dict for {group lengths} $totals {
    dict for {layer length} $lengths {
        lappend used [lsearch -exact $layers $layer]
    }
}
set columns [lrange $layers [tcl::mathfunc::min {*}$used] [tcl::mathfunc::max {*}$used]]

proc microns {lengths layer} {
    global dbu
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    return [format %8.1f [expr {$length / double($dbu)}]]
}

proc row {label lengths} {
    global columns dbu
    set line [format "%-50s" $label]
    set sum 0
    foreach layer $columns {
        append line [microns $lengths $layer]
        if {[dict exists $lengths $layer]} {
            incr sum [dict get $lengths $layer]
        }
    }
    return [append line [format %9.1f [expr {$sum / double($dbu)}]]]
}

set heading [format "%-50s" ""]
foreach layer $columns {
    append heading [format %8s $layer]
}
append heading [format %9s total]

set groups [lsort [dict keys $members]]
lappend summary "" "routed length in um of the nets into the write-data and address pins" $heading
foreach group $groups {
    lappend summary [row "$group ([dict get $members $group] nets)" [dict get $totals $group]]
}
foreach part {over interior} title [list "of which over each sram outline" \
        [format "of which over each sram outline, %.1f um or more inside its edges" [expr {$inset / double($dbu)}]]] {
    lappend summary "" $title $heading
    foreach group $groups {
        if {$group eq "all nets"} {
            continue
        }
        foreach outline [dict keys $outlines] {
            set label "$group, over $outline"
            if {[dict exists [set $part] $group $outline]} {
                lappend summary [row $label [dict get [set $part] $group $outline]]
            } elseif {$outline in $macros} {
                lappend summary [row $label {}]
            }
        }
    }
}

set out [open $::env(REPORT_OUT) w]
foreach line $summary {
    puts "layers: $line"
    puts $out $line
}
puts $out ""
set heading [format "%-36s" net]
foreach layer $columns {
    append heading [format %8s $layer]
}
puts $out "$heading  pins"
foreach entry [lsort -dictionary -index 1 $rows] {
    lassign $entry name reached lengths
    set line [format "%-36s" $name]
    foreach layer $columns {
        append line [microns $lengths $layer]
    }
    puts $out "$line  [join $reached { }]"
}
close $out
puts "layers: [llength $rows] nets in $::env(REPORT_OUT)"
