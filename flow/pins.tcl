source $::env(PROJECT)/flow/plan.tcl

# ports of an interface, bus bits in ascending order, single bits after them
proc ceq_ports {patterns} {
    set buses {}
    set singles {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                    lappend buses [list $base $index $name]
                } else {
                    lappend singles $name
                }
                break
            }
        }
    }
    set ordered {}
    foreach entry [lsort -command ceq_compare_bits $buses] {
        lappend ordered [lindex $entry 2]
    }
    return [concat $ordered [lsort $singles]]
}

proc ceq_compare_bits {a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    if {$order != 0} {
        return $order
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# spread pins evenly along one edge between two coordinates in microns
proc ceq_spread {names edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($to - $from) / double($count)}]
    set position [expr {$from + $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            west { set layer M4; set size {0.204 0.024}; set location [list 0 $position] }
            east { set layer M4; set size {0.204 0.024}; set location [list [expr {[$die xMax] / double($dbu)}] $position] }
            north { set layer M5; set size {0.024 0.204}; set location [list $position [expr {[$die yMax] / double($dbu)}]] }
            south { set layer M5; set size {0.024 0.204}; set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# macro extents from the plan
set sites [ceq_plan]
set user_bottom [expr {[lindex [dict get $sites u_user/u_macro] 1] - 21.6}]
set user_right [expr {[lindex [dict get $sites u_user/u_macro] 0] + 16.72}]
set cov_left [lindex [dict get $sites u_cov/u_macro] 0]
set cov_right [expr {$cov_left + 33.25}]
set gain_left [lindex [dict get $sites u_gain/u_macro] 0]
set est_a_left [lindex [dict get $sites u_est_a/u_macro] 0]
set clearance 4.0

# re stream on the west edge below the user table
ceq_spread [ceq_ports {s_axis_re_*}] west [expr {$bottom + $clearance}] [expr {$user_bottom - $clearance}]

# equalized stream on the east edge
ceq_spread [ceq_ports {m_axis_eq_*}] east [expr {$bottom + $clearance}] [expr {$top - $clearance}]

# axi4-lite and its clock on the north edge between the user table and cov
ceq_spread [ceq_ports {s_axil_*}] north [expr {$user_right + $clearance}] [expr {$cov_left - $clearance}]

# core clock and reset on the north edge above the inversion engine
set middle [expr {($cov_right + $gain_left) / 2.0}]
ceq_spread {clk rst_n} north [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# scan on the south edge of the west band
ceq_spread [ceq_ports {scan_*}] south [expr {$left + $clearance}] [expr {$est_a_left - $clearance}]

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 904 "port [$bterm getName] has no edge"
    }
}
