set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "unconstrained endpoints"
}

# constraints that name nothing
# The constraints are read again with each object query made to fail on an
# empty result, which the tool itself reports only as a warning.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ceq_checked_$query
    proc $query {args} [format {
        set found [ceq_checked_%1$s {*}$args]
        if {[llength $found] == 0} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $query]
}
if {[catch {source $::env(CEQ_SDC)} message]} {
    lappend failures "constraints: $message"
}
foreach query $queries {
    rename $query {}
    rename ceq_checked_$query $query
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "[$inst getName] is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "[$inst getName] is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies
# Buffers added by timing repair have no supply connection until the rules of
# the grid are applied again. The cells are not yet on their rows, so the grid
# is checked as a floorplan: every shape must reach the block's supply pins.
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    lappend failures "$floating supply pins on no net"
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "placement check: $failure"
    }
    utl::error FLW 910 "placement checks failed: [llength $failures]"
}
utl::info FLW 911 "placement checks passed"
