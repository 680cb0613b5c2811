source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_repaired.odb 5_4_repaired.sdc

# the flow's functional constraints after the tree, as in the clock stage
set ::clock_tree_built 1
source $::env(CEQ_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# worst over both corners: setup at the slow one, hold at the fast one; and
# the worst slew and capacitance on the extracted wires of the reroute, which
# no stage after this one repairs
proc report_slack {tag} {
    foreach check {max min} name {setup hold} {
        puts "eco $tag $name:"
        report_worst_slack -$check -digits 1
        report_tns -$check -digits 1
    }
    puts "eco $tag slew and capacitance:"
    report_check_types -max_slew -max_capacitance -digits 1
}

proc worst_slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# the setup or hold slack of an endpoint, a pin or a port
proc endpoint_slack {endpoint {min_max max}} {
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay $min_max] 0]
    return [get_property $path_end slack]
}

proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    return [get_ports $name]
}

# the instances of a path's stages, worst stage delay first
proc path_stages {path_end} {
    set stages {}
    set in_arrival ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set in_arrival $arrival
        } elseif {$in_arrival ne ""} {
            lappend stages [list [expr {$arrival - $in_arrival}] [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    set names {}
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        lappend names [lindex $stage 1]
    }
    return $names
}

# A register's name holds its bus index, which get_cells would read as a
# wildcard.
proc cell_named {name} {
    return [get_cells [string map {[ \\[ ] \\]} $name]]
}

# cells the flow does not use
proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# Faster flavours of a cell of the slow corner, fastest last. A cell's name is
# its function and drive, the kit's suffix and its flavour: R, L or SL.
set ::faster_flavours {R {L SL} L {SL} SL {}}
set ::slower_flavours {SL {L R} L {R} R {}}
proc faster_cells {lib_cell {order faster_flavours} {any_flavour 0}} {
    set name [get_name $lib_cell]
    set result {}
    if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
        foreach other [dict get [set ::$order] $flavour] {
            set cell [get_lib_cells -quiet "*_SS_*/$stem$other"]
            if {[llength $cell] == 1 && ($any_flavour || [usable $stem$other])} {
                lappend result $cell
            }
        }
    }
    return $result
}

# same footprint: width, height and the shapes of every pin
# In this library the flavours of a cell share their footprint, which is
# checked for each swap all the same, so no wire changes and nothing is routed
# again.
set ::db [ord::get_db]
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
proc same_footprint {from to} {
    set a [$::db findMaster $from]
    set b [$::db findMaster $to]
    if {$a eq "NULL" || $b eq "NULL"} {
        return 0
    }
    return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
                  && [pin_shapes $a] eq [pin_shapes $b]}]
}

# The global router is set up, since each master swap reports its nets to it
# (its callback crashes otherwise); it routes none, as every net has its wires.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
report_slack before

# Only flavours are swapped, not sizes: the resizer estimates every net that it
# touches from the placement, which read up to 30 ps better than the extracted
# wires on the repair round's own paths.
set margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_swaps $::env(ECO_MAX_SWAPS)
set deadline [expr {[clock seconds] + 60 * $::env(ECO_MAX_MINUTES)}]
set swaps 0
set tried [dict create]
# Each pass tries cells that earlier passes left alone. Four passes left route_s9
# at -6.0 ps with swaps still gaining, so the passes end only when one finds no
# cell left to try, or at the bounds on swaps and minutes.
for {set pass 1} {$swaps < $max_swaps} {incr pass} {
    # endpoints and stages are read before any change, since a change of the
    # netlist ends the path objects
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        lappend paths [list [get_full_name [get_property $path_end endpoint]] [path_stages $path_end]]
    }
    puts "eco pass $pass: [llength $paths] endpoints below $margin ps, worst setup [format %.1f [worst_slack max]] ps"
    set pass_swaps 0
    set pass_tries 0
    foreach path $paths {
        set endpoint [endpoint_object [lindex $path 0]]

        # the eight slowest stages of the path that no pass has tried yet
        set attempts 0
        foreach name [lindex $path 1] {
            if {[dict exists $tried $name] || $swaps >= $max_swaps || [clock seconds] > $deadline
                || $attempts >= 8} {
                continue
            }
            set base_end [endpoint_slack $endpoint]
            if {$base_end >= $margin} {
                break
            }
            # hold buffers keep their flavour, which gives them their delay
            if {[string match hold* [file tail $name]]} {
                continue
            }
            dict set tried $name 1
            incr attempts
            incr pass_tries
            set inst [cell_named $name]
            set master [get_lib_cells -of_objects $inst]
            set base_setup [worst_slack max]
            set hold_floor [expr {min([worst_slack min], $hold_margin)}]
            set best ""
            set best_end $base_end
            foreach cell [faster_cells $master] {
                if {![same_footprint [get_name $master] [get_name $cell]]} {
                    continue
                }
                replace_cell $inst $cell
                set end [endpoint_slack $endpoint]

                # kept only if its path gains, worst setup holds and worst hold
                # stays at or above the smaller of the margin and its value before
                if {$end > $best_end + 0.2 && [worst_slack max] >= $base_setup - 0.01
                    && [worst_slack min] >= $hold_floor} {
                    set best $cell
                    set best_end $end
                }
            }
            if {$best eq ""} {
                replace_cell $inst $master
            } else {
                replace_cell $inst $best
                incr swaps
                incr pass_swaps
                puts "eco swap $name [get_name $master] -> [get_name $best]: [format %.1f $base_end] -> [format %.1f $best_end] ps"
            }
        }
    }
    puts "eco pass $pass: $pass_swaps of $pass_tries cells swapped"
    if {$pass_tries == 0 || [clock seconds] > $deadline} {
        break
    }
}
puts "eco: $swaps cells swapped in [expr {([clock seconds] - $deadline) / 60 + $::env(ECO_MAX_MINUTES)}] min"

# hold, by slower flavours
# The full reroute left clean_s10 at -0.1 ps of hold on an EST_B write-data pin,
# repaired to 10 ps on estimates, while route_s9 kept 4.1 ps. A slower flavour on
# the path mends such a miss without a wire change, where the setup side allows.
set hold_target $::env(ECO_HOLD_SWAP_MARGIN)
set hold_swaps 0
set paths {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
    # the launching register is no stage of the data path, and comes first
    set stages [path_stages $path_end]
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
        set stages [linsert $stages 0 [get_full_name [get_cells -of_objects $start]]]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] $stages]
}
puts "eco hold: [llength $paths] endpoints below $hold_target ps, worst hold [format %.1f [worst_slack min]] ps"
foreach path $paths {
    set endpoint [endpoint_object [lindex $path 0]]
    foreach name [lindex $path 1] {
        set base_end [endpoint_slack $endpoint min]
        if {$base_end >= $hold_target || $hold_swaps >= $max_swaps} {
            break
        }
        set inst [cell_named $name]
        set master [get_lib_cells -of_objects $inst]
        set base_setup [worst_slack max]
        set base_hold [worst_slack min]
        set best ""
        set best_end $base_end
        # The scan flops are barred from synthesis and repair, which must add
        # none, but a flop that launches the path may take another flavour.
        foreach cell [faster_cells $master slower_flavours 1] {
            if {![same_footprint [get_name $master] [get_name $cell]]} {
                continue
            }
            replace_cell $inst $cell
            set end [endpoint_slack $endpoint min]

            # kept only if the endpoint gains, and worst setup and worst hold
            # stay where they were
            if {$end > $best_end + 0.2 && [worst_slack max] >= $base_setup - 0.01
                && [worst_slack min] >= $base_hold - 0.01} {
                set best $cell
                set best_end $end
            }
        }
        if {$best eq ""} {
            replace_cell $inst $master
        } else {
            replace_cell $inst $best
            incr hold_swaps
            puts "eco hold swap $name [get_name $master] -> [get_name $best]: [format %.1f $base_end] -> [format %.1f $best_end] ps"
        }
    }
}
puts "eco hold: $hold_swaps cells swapped, worst hold [format %.1f [worst_slack min]] ps"

check_placement -verbose
report_slack after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
