# inputs
# fail comes from the script that sources this file, which prints its own check name.
proc need_files {variables {test exists}} {
    foreach variable $variables {
        if {![info exists ::env($variable)] || ![file $test $::env($variable)]} {
            fail "$variable names no file"
        }
    }
}

proc need_libraries {variable} {
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        fail "$variable names no library"
    }
}

# database, Liberty and parasitics, estimated from the placement without a SPEF
proc read_design {database libraries spef} {
    read_db $database
    foreach library $libraries {
        read_liberty $library
    }
    if {$spef eq ""} {
        uplevel #0 [list source $::env(PROJECT)/flow/setup.tcl]
        estimate_parasitics -placement
        return "estimated from placement"
    }
    read_spef $spef
    return "extracted ([file tail $spef])"
}

# The constraints set variables and procs of their own, so they are read at
# global level.
proc source_constraints {sdc} {
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
}

proc report_text {command} {
    sta::redirect_string_begin
    eval $command
    return [sta::redirect_string_end]
}

# layers of a special wire's shape, both layers of a via
proc shape_layers {sbox} {
    if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$sbox getTechLayer] getName]]
}

# a clock tree session: the database with Liberty and parasitics, the
# constraints, propagated clocks; returns what the parasitics are
proc read_clock_session {} {
    need_files {CHECK_DB CHECK_SDC}
    need_libraries CHECK_LIBS
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    set parasitics [read_design $::env(CHECK_DB) $::env(CHECK_LIBS) $spef]
    source_constraints $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    return $parasitics
}

# early and late source latency of a clock
proc clock_source_latency {clock} {
    set text [report_text report_clock_latency]
    if {![regexp "Clock $clock\\s*\\nrise -> rise\\s*\\n\\s*min\\s+max\\s*\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) source latency" \
            $text -> early late]} {
        fail "no source latency of $clock in report_clock_latency"
    }
    return [list $early $late]
}

# Only the tree is timed: no derates, no uncertainty, and each clock's source
# latency fixed at the middle of its range (sources: clock -> latency).
proc time_tree_only {sources} {
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    dict for {clock latency} $sources {
        set_clock_latency -source $latency [get_clocks $clock]
    }
}

# The root gates' enable and test-enable pins are cut in this session only,
# so that the gating check, which sign-off times, is not read as skew.
proc cut_gate_enables {gates} {
    foreach inst $gates {
        foreach name {ENA SE} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
    }
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# REPORT_CORNER with the check and path delay timed there: setup at SS, hold at FF
proc report_corner {} {
    set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
    switch -- $corner {
        SS {
            return [list SS setup max]
        }
        FF {
            return [list FF hold min]
        }
        default {
            fail "REPORT_CORNER must be SS or FF, not '$corner'"
        }
    }
}
