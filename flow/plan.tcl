# standard cell area of each unit, by its instance name in the top
proc ceq_unit_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set unit [lindex [split [$inst getName] /] 0]
        dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) \
            + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $areas
}

proc ceq_plan {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]

    set est_width 16.72
    set cov_width 33.25
    set gain_width 8.36
    set user_area [expr {16.72 * 21.6}]
    set gain_area [expr {8.36 * 42.0}]
    set macro_area 6481.8

    # The west band takes the estimation front end with the control beside the
    # user table, the lane channel the equalizer, and the middle band between
    # them every other unit. Each band is as wide as its logic needs at the
    # block's average density.
    set west_units {u_ingress u_seqgen u_ls u_denoise u_covariance u_ctrl u_axil}
    set lane_units {u_equalizer}
    set west 0.0
    set lanes 0.0
    set total 0.0
    dict for {unit area} [ceq_unit_areas] {
        set total [expr {$total + $area}]
        if {$unit in $west_units} {
            set west [expr {$west + $area}]
        } elseif {$unit in $lane_units} {
            set lanes [expr {$lanes + $area}]
        }
    }
    set density [expr {$total / ($width * $height - $macro_area)}]
    set west_width [expr {$west / ($density * $height) + $user_area / $height}]
    set lane_width [expr {$lanes / ($density * $height) + $gain_area / $height}]

    # The channel between the estimate macros holds the weight engine, the doppler
    # correlator and both read columns, and must clear cov with its halos.
    set channel [expr {$width - $west_width - $lane_width - 3 * $est_width}]
    if {$channel < 38.0} {
        set west_width [expr {$west_width - (38.0 - $channel) * $west_width / ($west_width + $lane_width)}]
        set channel 38.0
    }

    set est_a_x [expr {$left + $west_width}]
    set est_b_x [expr {$est_a_x + $est_width + $channel}]
    set wgt_x [expr {$est_b_x + $est_width}]

    # gain pins face east at the middle of the lane channel
    set lane_left [expr {$wgt_x + $est_width}]
    set gain_x [expr {max($lane_left, ($lane_left + $right) / 2.0 - $gain_width)}]

    set sites {}
    dict set sites u_est_a/u_macro [list $est_a_x $bottom MY south]
    dict set sites u_est_b/u_macro [list $est_b_x $bottom R0 south]
    dict set sites u_wgt/u_macro [list $wgt_x $bottom MY south]
    dict set sites u_cov/u_macro [list [expr {$est_a_x + $est_width + ($channel - $cov_width) / 2.0}] $top MY north]
    dict set sites u_gain/u_macro [list $gain_x $top MY north]
    dict set sites u_user/u_macro [list $left $top MY north]
    return $sites
}

# lower-left corner of a macro at its site, with y on the M4 track grid so that
# the pins meet their tracks
proc ceq_macro_origin {inst site} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $site x y orient edge
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {round($x * 1000.0) / 1000.0}]
    if {$edge eq "north"} {
        set y [expr {floor(($y - $height) / 0.048 + 1e-6) * 0.048}]
    } else {
        set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    }
    return [list $x $y $orient]
}
