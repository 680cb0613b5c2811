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
