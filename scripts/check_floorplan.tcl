set results {}
proc record {item passed source figure} {
    upvar #0 results results
    lappend results [list $item [expr {$passed ? "pass" : "FAIL"}] $source $figure]
}

proc finish {} {
    upvar #0 results results
    set failed 0
    foreach entry $results {
        lassign $entry item verdict source figure
        puts [format "%-14s %-5s %s (%s)" $item $verdict $figure $source]
        if {$verdict eq "FAIL"} {
            incr failed
        }
    }
    if {$failed > 0} {
        puts "floorplan check: $failed of [llength $results] items failed"
        exit 1
    }
    puts "floorplan check: all [llength $results] items passed"
    exit 0
}

foreach variable {CHECK_DB CHECK_SYNTH_DB CHECK_CONFIG} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        record inputs 0 "no database read" "$variable names no file"
        finish
    }
}

set database [file tail $::env(CHECK_DB)]
set synth_database [file tail $::env(CHECK_SYNTH_DB)]
set settings_file [file tail $::env(CHECK_CONFIG)]
puts "floorplan check: database $::env(CHECK_DB)"
puts "floorplan check: synthesized database $::env(CHECK_SYNTH_DB)"
puts "floorplan check: flow settings $::env(CHECK_CONFIG)"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]

set config [open $::env(CHECK_CONFIG) r]
set settings {}
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# utilization at start
# Synthesized cell and macro area over the core, as the floorplan sized it.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_DB)
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight])}]
}
set start_area [expr {$start_area / ($dbu * $dbu)}]
set target [dict get $settings CORE_UTILIZATION_TARGET]
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
record utilization [expr {abs($utilization - $target) <= 1.0}] "$synth_database, core of $database" \
    [format "%.2f%% at start, target %s%% within 1 point" $utilization $target]

proc logic_cell {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
        && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# standard-cell density
# Fill, decap and tap cells are left out, and the density is taken over the
# rows, which stop at the macro halos. Counted with them and the macros, the
# final database of release_s11 filled 97.03% of the core.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
set row_area [expr {$row_area / ($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
        continue
    }
    incr cells
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set cell_area [expr {$cell_area / ($dbu * $dbu)}]

# The global placer cannot spread the cells to its target density
# (PLACE_DENSITY) when their mean density lies above it, and the later
# stages are held to the same bound.
set place_density [expr {[dict exists $settings PLACE_DENSITY] ? [dict get $settings PLACE_DENSITY] : ""}]
if {![string is double -strict $place_density] || $place_density <= 0.0 || $place_density > 1.0} {
    record density 0 $settings_file "PLACE_DENSITY is '$place_density', not a fraction of the rows"
} elseif {$row_area <= 0.0} {
    record density 0 $database "no rows"
} else {
    set density [expr {100.0 * $cell_area / $row_area}]
    set figure [format "%.2f%% of %.1f um2 of rows by %d cells of %.1f um2, fill and taps left out, %.2f%% of the core, placer target %.0f%%" \
        $density $row_area $cells $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {100.0 * $place_density}]]
    if {$unplaced > 0} {
        append figure ", $unplaced cells unplaced"
    }
    record density [expr {$cells > 0 && $unplaced == 0 && $density <= 100.0 * $place_density}] $database $figure
}

# threshold flavours
# Fill and tap cells come in every flavour too but hold no logic, so they are
# left out of the count. Counted with them, the final database of route_s9
# read 17.0% against 18.1% of its logic cells.
set standard 0
set slvt 0
foreach inst [$block getInsts] {
    if {![logic_cell [$inst getMaster]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
        incr standard
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
}
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
record slvt [expr {$standard > 0 && $share <= 35.0}] $database [format "%.1f%% of %d cells, fill and taps left out, at most 35%%" $share $standard]

# aspect
set aspect [expr {$core_width / $core_height}]
record aspect [expr {abs($aspect - 1.25) <= 0.01}] $database [format "%.3f (%.2f x %.2f um), target 1.25" $aspect $core_width $core_height]

# macro orientation and edges
set plan {
    u_est_a/u_macro {MY south}
    u_est_b/u_macro {R0 south}
    u_wgt/u_macro {MY south}
    u_cov/u_macro {MY north}
    u_gain/u_macro {MY north}
    u_user/u_macro {MY north}
}
set macros {}
set wrong {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set flush [expr {round(0.1 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $plan $name]} {
        lappend wrong "$name unplanned"
        continue
    }
    lassign [dict get $plan $name] orient edge
    if {[$inst getOrient] ne $orient} {
        lappend wrong "$name [$inst getOrient]"
    }
    if {$edge eq "south" && [$box yMin] - [$core yMin] > $flush} {
        lappend wrong "$name off the south edge"
    }
    if {$edge eq "north" && [$core yMax] - [$box yMax] > $flush} {
        lappend wrong "$name off the north edge"
    }
}
record orientation [expr {[llength $wrong] == 0 && [llength $macros] == 6}] $database \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros R0 or MY, flush as planned"}]

# estimate channel
set est_a [[$block findInst u_est_a/u_macro] getBBox]
set est_b [[$block findInst u_est_b/u_macro] getBBox]
set cov [[$block findInst u_cov/u_macro] getBBox]
set channel [expr {([$est_b xMin] - [$est_a xMax]) / $dbu}]
set cov_inside [expr {[$cov xMin] >= [$est_a xMax] && [$cov xMax] <= [$est_b xMin]}]
record channel [expr {$channel >= 38.0 && $cov_inside}] $database \
    [format "%.2f um between the estimate macros, at least 38; cov %s" $channel [expr {$cov_inside ? "over the channel" : "over a macro"}]]

# keep-outs
# Gaps between macros and to the core edge are closed or at least 14 um, and no
# cell stands within the 2 um halo of a macro.
set limit [expr {round(14.0 * $dbu)}]
set gaps {}
set boxes [list [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first [lrange $boxes 1 end] {
    lassign $first name x0 y0 x1 y1
    foreach second $boxes {
        lassign $second other u0 v0 u1 v1
        if {$other eq $name} {
            continue
        }
        set spans {}
        if {$other eq "core"} {
            lappend spans [expr {$x0 - $u0}] [expr {$u1 - $x1}] [expr {$y0 - $v0}] [expr {$v1 - $y1}]
        } else {
            if {$y0 < $v1 && $v0 < $y1} {
                lappend spans [expr {$u0 - $x1}]
            }
            if {$x0 < $u1 && $u0 < $x1} {
                lappend spans [expr {$v0 - $y1}]
            }
        }
        foreach gap $spans {
            if {$gap > $flush && $gap < $limit} {
                lappend gaps [format "%s to %s %.2f um" $name $other [expr {$gap / $dbu}]]
            }
        }
    }
}
set halo [expr {round(2.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] \
                && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            break
        }
    }
}
record keep-outs [expr {[llength $gaps] == 0 && $intruders == 0}] $database \
    [format "%d short gaps%s, %d cells inside a 2 um halo" [llength $gaps] \
        [expr {[llength $gaps] ? " ([join $gaps {, }])" : ""}] $intruders]

# pin sides
set sides {
    s_axis_re_* west
    m_axis_eq_* east
    clk north
    rst_n north
    s_axil_* north
    scan_* south
}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [$bterm getBBox]
    set found ""
    if {[$box xMin] <= [$die xMin]} {
        set found west
    } elseif {[$box xMax] >= [$die xMax]} {
        set found east
    } elseif {[$box yMax] >= [$die yMax]} {
        set found north
    } elseif {[$box yMin] <= [$die yMin]} {
        set found south
    }
    if {$expected eq "" || $found ne $expected} {
        lappend misplaced "$name on [expr {$found eq {} ? {no edge} : $found}]"
    }
}
record pin-sides [expr {[llength $misplaced] == 0}] $database \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "$signal_ports ports on their edges"}]

# scan chains
# A chain runs from scan_in[k] through SI to QN of each scan flop and ends on
# scan_out[k]. It may pass a lockup latch (D to Q) and buffers that repair
# added (A to Y). While the scan inputs drive no flop the design is unstitched.
set chains 0
set broken {}
set stitched 0
set chain_lengths {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set seen [dict create]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    while {$net ne "NULL" && $net ne $out_net} {
        # the next scan flop or lockup latch, through any buffers and
        # inverters that the flow put on the shift path (hold buffers among them)
        set next "NULL"
        set queue [list $net]
        set visited [dict create [$net getName] 1]
        while {[llength $queue] > 0 && $next eq "NULL"} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$current eq $out_net} {
                set next $out_net
                break
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $seen $inst]} {
                    continue
                }
                if {$pin eq "SI" && [string match SDF* $master]} {
                    incr length
                    dict set seen $inst 1
                    set next [[$inst findITerm QN] getNet]
                    break
                } elseif {$pin eq "D" && [string match DLL* $master]} {
                    incr lockups
                    dict set seen $inst 1
                    set next [[$inst findITerm Q] getNet]
                    break
                } elseif {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])} {
                    set out_iterm [$inst findITerm Y]
                    set through_net [expr {$out_iterm eq "NULL" ? "NULL" : [$out_iterm getNet]}]
                    if {$through_net ne "NULL" && ![dict exists $visited [$through_net getName]]} {
                        dict set visited [$through_net getName] 1
                        lappend queue $through_net
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    lappend chain_lengths $length
    if {$length > 0} {
        incr stitched
        if {$out_net ne "NULL" && $net eq $out_net} {
            incr chains
        } else {
            lappend broken "chain $chain stops after $length flops"
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained [tcl::mathop::+ {*}$chain_lengths]
set sorted_lengths [lsort -integer $chain_lengths]
set spread [expr {[lindex $sorted_lengths end] - [lindex $sorted_lengths 0]}]

# Unstitched chains fail only with CHECK_CHAINS=1, which make signoff sets for
# the final database.
set required [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
if {$stitched == 0} {
    record scan-chains [expr {!$required}] $database "unstitched"
} else {
    set figure "$chains of 8 chains, $chained of $scan_flops scan flops, lengths [join $chain_lengths {, }], $lockups lockup latches"
    if {[llength $broken]} {
        append figure ", [join $broken {, }]"
    }
    record scan-chains [expr {$chains == 8 && $chained == $scan_flops && $spread <= 1 && $lockups >= 1}] $database $figure
}

# routing layers
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 7} {
                lappend above [$bterm getName]
            }
        }
    }
}
record routing [expr {$low in {M1 M2} && $high eq "M7" && [llength $above] == 0}] "$settings_file, $database" \
    "signals on $low to $high in the flow settings, [llength $above] ports above M7"

finish
