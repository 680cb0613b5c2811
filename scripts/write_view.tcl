proc fail {message} {
    puts "view $::env(VIEW): FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

proc need {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    return $::env($variable)
}

proc read_libraries {} {
    foreach library [need VIEW_LIBS] {
        read_liberty $library
    }
}

# The driving cell and the output load of the constraints are left out of the
# timing model on request, because write_timing_model would count them into
# every arc, and the load a second time on top of its own load axis.
proc read_constraints {boundary} {
    if {!$boundary} {
        proc ::set_driving_cell {args} {}
        proc ::set_load {args} {}
    }
    set ::clock_tree_built 1
    source [need VIEW_SDC]
    set_propagated_clock [all_clocks]
}

set view [need VIEW]
set out [need VIEW_OUT]
if {![file exists [need VIEW_DB]]} {
    fail "$::env(VIEW_DB) does not exist"
}
file mkdir [file dirname $out]
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

switch -- $view {
    lef {
        # Every shape on a layer makes write_abstract_lef obstruct that whole
        # layer, and on M8 and M9 the stripes and their vias lie within the
        # supply pins. They are taken out of this session's copy, so the
        # abstract leaves those layers open around the pins. Any other shape
        # on M8 or M9 still obstructs its layer.
        set pin_layers {M8 M9}
        set pin_boxes {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict lappend pin_boxes "[[$bterm getNet] getName] [[$box getTechLayer] getName]" \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    set within 0
                    foreach layer [shape_layers $sbox] {
                        set key "[$net getName] $layer"
                        if {$layer ni $pin_layers || ![dict exists $pin_boxes $key]} {
                            continue
                        }
                        foreach box [dict get $pin_boxes $key] {
                            lassign $box x0 y0 x1 y1
                            if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
                                set within 1
                            }
                        }
                    }
                    if {$within} {
                        odb::dbSBox_destroy $sbox
                    }
                }
            }
        }
        write_abstract_lef -bloat_occupied_layers $out
    }
    spef {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [need VIEW_RULES]
        write_spef $out
    }
    liberty {
        read_libraries
        read_spef [need VIEW_SPEF]
        read_constraints 0

        # the source latency of s_axil_aclk lies outside the block
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ceq_[need VIEW_CORNER] -cell_name [$block getName] $out

        # The timing model gives every output its latest arrival only. The
        # earliest, for hold at the receiving side, is written beside it with
        # the early derates of the constraints, which the model sets aside, and
        # with no external load, which can only add delay.
        set min_file [open [need VIEW_MIN_OUT] w]
        puts $min_file "port,clock,rise_ps,fall_ps"
        foreach port [all_outputs] {
            set pin [sta::get_port_pin $port]
            set clocks [lmap clock [get_property $pin clock_domains] { get_name $clock }]
            lappend lines [format "%s,%s,%.2f,%.2f" [get_name $port] [join $clocks " "] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        }
        puts $min_file [join [lsort -dictionary $lines] \n]
        close $min_file
    }
    sdc {
        read_libraries
        read_spef [need VIEW_SPEF]
        read_constraints 1
        write_sdc -no_timestamp $out
    }
    netlist {
        read_libraries

        # taps, fillers and decaps have no signal pins
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {$signals == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out
    }
    placement {
        set sites_file [need VIEW_SITES]
        if {![file exists $sites_file]} {
            fail "$sites_file does not exist"
        }
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        set file [open $out w]
        puts $file "# generated by scripts/write_view.tcl from [file tail $::env(VIEW_DB)]: the macros and the"
        puts $file "# scripted register columns where the final database has them, for place_inst"

        puts $file "\n# macros"
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lassign [$inst getLocation] x y
                puts $file [format "place_inst -name {%s} -location {%.3f %.3f} -orientation %s -status FIRM" \
                    [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
            }
        }

        puts $file "\n# register columns"
        set sites [open $sites_file r]
        set count 0
        while {[gets $sites line] >= 0} {
            if {![regexp {^(\S+) \S+ \S+$} $line -> name]} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                close $file
                fail "$name of $sites_file is not in the database"
            }
            lassign [$inst getLocation] x y
            puts $file [format "place_inst -name {%s} -location {%.3f %.3f} -orientation %s -status FIRM" \
                $name [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
            incr count
        }
        close $sites
        close $file
        if {$count == 0} {
            fail "no register column in $sites_file"
        }
    }
    default {
        fail "unknown view"
    }
}

if {![file exists $out] || [file size $out] == 0} {
    fail "$out was not written"
}
puts "view $view: $out"
