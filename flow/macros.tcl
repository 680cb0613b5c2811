source $::env(PROJECT)/flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sites [ceq_plan]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $sites $name]} {
        utl::error FLW 902 "macro $name has no site in the floorplan"
    }
    lassign [ceq_macro_origin $inst [dict get $sites $name]] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# gaps
# Every gap between a macro and the core edge or another macro must be closed or
# at least 14 um wide, because shorter rows get no tap cells.
set core [$block getCoreArea]
set limit [expr {round(14.0 * $dbu)}]
set closed [expr {round(0.1 * $dbu)}]
set boxes [list [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach first [lrange $boxes 1 end] {
    lassign $first name x0 y0 x1 y1
    foreach second $boxes {
        lassign $second other u0 v0 u1 v1
        if {$other eq $name} {
            continue
        }
        set gaps {}
        if {$other eq "core"} {
            lappend gaps [expr {$x0 - $u0}] [expr {$u1 - $x1}] [expr {$y0 - $v0}] [expr {$v1 - $y1}]
        } else {
            if {$y0 < $v1 && $v0 < $y1} {
                lappend gaps [expr {$u0 - $x1}]
            }
            if {$x0 < $u1 && $u0 < $x1} {
                lappend gaps [expr {$v0 - $y1}]
            }
        }
        foreach gap $gaps {
            if {$gap > $closed && $gap < $limit} {
                utl::error FLW 903 [format "%s leaves %.2f um to %s" $name [expr {$gap / double($dbu)}] $other]
            }
        }
    }
}
