source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(CEQ_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the round changes are estimated from their placement, and every
# other net keeps its extracted wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_slack {tag} {
    puts "eco $tag:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
}
report_slack before

set block [ord::get_db_block]
set db [ord::get_db]

# scripted registers, which keep their cells and sites
set scripted {}
set file [open $::env(RESULTS_DIR)/columns.sites r]
while {[gets $file line] >= 0} {
    regexp {^(\S+) } $line -> name
    dict set scripted $name [[[$block findInst $name] getMaster] getName]
}
close $file
puts "eco: [dict size $scripted] scripted registers"

proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# placement and connections before the round
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}
set terms_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set terms_before [$net getName] [net_terms $net]
    }
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers

# The global router routes no net here, since every net has its wires, but it
# must be set up before any cell changes: its callbacks crash otherwise.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental

# local tree pads and SRAM pin buffers against the extracted tree means
source [file join $::env(PROJECT) flow eco_clock.tcl]
report_slack "after the clock pads"

# input ports
# buffer_ports leaves out the inputs under case analysis, the scan inputs
# among them, so each input that reaches logic other than one buffer gets one.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer_cell [expr {[llength $loads] > 1 ? $::env(ECO_PORT_FANOUT_BUFFER) : $::env(ECO_PORT_BUFFER)}]
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    regsub -all {\W+} [get_full_name $port] _ stem
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $buffer_cell \
        -location $location -buffer_name input_buffer_$stem
    puts "eco: $buffer_cell on input [get_full_name $port], [llength $loads] loads"

    # A static test input such as scan_mode reaches the root clock gates in the
    # middle of the die, 80 to 160 um from its port. Extracted, that net gave
    # 330 ps of slew at SS from one buffer at the port, so a second buffer
    # drives the loads from their centre.
    if {[llength $loads] > 1} {
        set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set fanout_net [[$port_buffer findITerm Y] getNet]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$fanout_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set centre [list [ord::dbu_to_microns [expr {round($sum_x / [llength $loads])}]] \
            [ord::dbu_to_microns [expr {round($sum_y / [llength $loads])}]]]
        insert_buffer -net [sta::find_net [$fanout_net getName]] -buffer_cell $buffer_cell \
            -location $centre -buffer_name fanout_buffer_$stem
        puts "eco: $buffer_cell for input [get_full_name $port] at $centre"
    }
}

# slew and capacitance on the extracted wires, with margins to the limits
# (percent): the slew margin covers the reroute that follows (Makefile)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
report_slack "after design repair"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_slack "after setup repair"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_slack "after hold repair"

# A scripted register that the repairs gave another footprint gets its cell
# back, since it must stay on its site.
set restored 0
dict for {name master} $scripted {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master
        && [pin_shapes [$inst getMaster]] ne [pin_shapes [$db findMaster $master]]} {
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
}
puts "eco: $restored scripted registers given their cells back"
report_slack "after the scripted registers"

# legalize the new and resized cells around the others
set status_before [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status_before $name [$inst getPlacementStatus]
    if {[dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status_before [$inst getName]]
}
check_placement -verbose

# Every net whose terminals changed, or that reaches a cell that was moved,
# flipped or given another footprint, loses its wires. A swap between flavours
# of one footprint keeps them.
set rerouted [dict create]
set moved 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed_before $name]} {
        set before [dict get $placed_before $name]
        if {$before eq $now} {
            continue
        }
        if {[lrange $before 1 end] eq [lrange $now 1 end]
            && [pin_shapes [$db findMaster [lindex $before 0]]] eq [pin_shapes [$inst getMaster]]} {
            continue
        }
    }
    incr moved
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
        dict set rerouted $name 1
    }
}
# neighbours of the changed cells
# The detailed router stopped with DRT-1231 (no access point) on an untouched
# neighbour's pin in route_s9, so the nets of every cell that abuts a changed
# one, in its row or the rows above and below, are routed again as well.
# Clock nets keep their wires.
if {$::env(ECO_ROUTE) eq "changed"} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.5 * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        foreach offset [list [expr {-$row_height}] 0 $row_height] {
            set y [expr {[$box yMin] + $offset}]
            if {![dict exists $by_row $y]} {
                continue
            }
            set margin [expr {$offset == 0 ? $reach : 0}]
            foreach entry [dict get $by_row $y] {
                lassign $entry x0 x1 other
                if {$x1 + $margin >= [$box xMin] && $x0 - $margin <= [$box xMax] && $other ne $inst} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
    set neighbour_nets 0
    foreach other [dict values $neighbours] {
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {![dict exists $rerouted [$net getName]]} {
                dict set rerouted [$net getName] 1
                incr neighbour_nets
            }
        }
    }
    puts "eco: [dict size $neighbours] neighbouring cells add $neighbour_nets nets"
}

set destroyed 0
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $moved cells new, moved or resized; [dict size $rerouted] nets to route, $destroyed of them lose their wires"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With ECO_ROUTE = all, every remaining wire goes too, and the detailed router
# routes the whole block again on the global router's guides, which stay. In
# route_s9 the router stopped twice with DRT-1231 when only the changed nets
# had lost their wires: the named pins were on nets that kept them, and the
# access points that its new pin-access pass found on those pins did not
# include the points where their old wires land, so no choice of extra nets
# covered every case. A block routed from its guides alone has no old wire.
if {$::env(ECO_ROUTE) eq "all"} {
    set remaining 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr remaining
        }
    }
    puts "eco: every signal net loses its wires, $remaining more"
} elseif {$::env(ECO_ROUTE) ne "changed"} {
    error "eco: ECO_ROUTE is $::env(ECO_ROUTE), not all or changed"
}

# The detailed router runs in a session of its own (flow/eco_route.tcl), which
# holds no parasitics.
orfs_write_db $::env(RESULTS_DIR)/5_4_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_placed.sdc
