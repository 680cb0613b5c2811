set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# fixed cells on each row, to keep columns off the tap cells
set ::ceq_occupied {}
set ::ceq_sites {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::ceq_occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc ceq_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} {
            return [$row getOrient]
        }
    }
    return ""
}

# place one register at the first free site from x, moving away from a macro
proc ceq_place_bit {inst x y step} {
    upvar #0 ::ceq_occupied occupied
    set width [[$inst getMaster] getWidth]
    set orient [ceq_row_orient $y]
    if {$orient eq ""} {
        utl::error FLW 906 "no row at [expr {$y / 1000.0}] for [$inst getName]"
    }
    set moved 1
    while {$moved} {
        set moved 0
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                lassign $span from to
                if {$x < $to && $from < $x + $width} {
                    set x [expr {$step > 0 ? $to : $from - $width}]
                    set moved 1
                }
            }
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y

    # FIRM keeps the placers and the legalizer off the scripted sites
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend ::ceq_sites [list [$inst getName] $x $y]
}

# registers whose name matches, grouped by register with bits in order
proc ceq_registers {pattern} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        # the last escaped index is the bit, as in lane_acc_i\[3\]$_DFFE_PP_
        if {[regexp {^(.*)\\\[(\d+)\\\][^\[]*$} $name -> base bit]} {
            dict lappend groups $base [list $bit $inst]
        } else {
            dict lappend groups $name [list 0 $inst]
        }
    }
    set sorted {}
    foreach base [lsort -dictionary [dict keys $groups]] {
        dict set sorted $base [lsort -integer -index 0 [dict get $groups $base]]
    }
    return $sorted
}

# read columns at the pin edge of each estimate and weight macro
set widest 0
foreach inst [$block getInsts] {
    set width [[$inst getMaster] getWidth]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $width > $widest} {
        set widest $width
    }
}
set read_columns {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set wrapper [file dirname [$macro getName]]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $halo}]
        set step 1
    } else {
        set x [expr {[$box xMin] - $halo - $widest}]
        set step -1
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set count 0
    dict for {base bits} [ceq_registers $wrapper/rd_col*] {
        foreach entry $bits {
            lassign $entry bit inst
            set pin [$macro findITerm "rd_out\[$bit\]"]
            set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
            set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
            ceq_place_bit $inst $x $y $step
            incr count
        }
    }
    dict set read_columns $wrapper [list $x $step]
    utl::info FLW 907 "columns: $count read column bits of $wrapper at the pin edge"
}

# fill columns bottom up from a corner, register after register in bit order;
# each instance of a unit, such as a lane, starts a column of its own
proc ceq_fill {groups x0 y0 y1 pitch step} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set x [expr {$x0 - $step * $pitch}]
    set y $y1
    set owner ""
    set placed 0
    dict for {base bits} $groups {
        if {[file dirname $base] ne $owner} {
            set owner [file dirname $base]
            set y $y1
        }
        foreach entry $bits {
            if {$y + $row_height > $y1} {
                set x [expr {$x + $step * $pitch}]
                set y $y0
            }
            ceq_place_bit [lindex $entry 1] $x $y $step
            set y [expr {$y + $row_height}]
            incr placed
        }
    }
    return $placed
}

set pitch [expr {3 * $widest}]

# weight engine between the two estimate read columns
# The engine is the largest unit of the channel, so its columns run from the
# south edge up to the covariance macro and are spread across the channel.
# Packed at the flops' own pitch against EST_A they drew the whole engine into
# the channel's south end, where global routing overflowed (run route_s3).
set est_a [$block findInst u_est_a/u_macro]
set est_b [$block findInst u_est_b/u_macro]
set cov [$block findInst u_cov/u_macro]
set weight [ceq_registers */wcol_*]
if {[dict size $weight] > 0} {
    set west_edge [expr {[lindex [dict get $read_columns u_est_a] 0] + $widest + $pitch}]
    set east_edge [expr {[lindex [dict get $read_columns u_est_b] 0] - $pitch}]
    set x [expr {[$core xMin] + (($west_edge - [$core xMin]) / $site) * $site}]
    set top [expr {[[$cov getBBox] yMin] - $halo - $row_height}]
    set rows [expr {($top - [$core yMin]) / $row_height}]
    set bits 0
    dict for {base entries} $weight {
        incr bits [llength $entries]
    }
    set columns [expr {($bits + $rows - 1) / $rows}]
    set spread [expr {$columns > 1 ? ($east_edge - $west_edge) / ($columns - 1) : $pitch}]
    set spread [expr {max($pitch, ($spread / $site) * $site)}]
    set placed [ceq_fill $weight $x [$core yMin] $top $spread 1]
    utl::info FLW 908 "columns: $placed weight engine bits in [dict size $weight] registers, [expr {$spread / double($dbu)}] um apart"
}

# equalizer lanes east of the weight read column
set wgt [$block findInst u_wgt/u_macro]
set lanes [ceq_registers */lane_*]
if {[dict size $lanes] > 0} {
    set west_edge [expr {[lindex [dict get $read_columns u_wgt] 0] + $widest + $pitch}]
    set x [expr {[$core xMin] + (($west_edge - [$core xMin]) / $site) * $site}]
    set top [[$wgt getBBox] yMax]
    set placed [ceq_fill $lanes $x [$core yMin] $top $pitch 1]
    utl::info FLW 909 "columns: $placed lane bits in [dict size $lanes] registers"
}

# sites for the check after the final ECO
set sites [open [file join $::env(RESULTS_DIR) columns.sites] w]
foreach site $::ceq_sites {
    lassign $site name x y
    puts $sites [format "%s %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $sites
utl::info FLW 916 "columns: [llength $::ceq_sites] sites written to columns.sites"
