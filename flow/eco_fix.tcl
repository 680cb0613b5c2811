# Register flavours for the last setup endpoints, on the routed database
# The ECO stage's flavour swaps (flow/eco_swap.tcl) try only cells that the
# flow may use, and the scan flops are barred (SDF* in DONT_USE_CELLS, so that
# synthesis and repair add none): a register is swapped there for hold only.
# In release_s14 the ECO stage ended at -1.3 ps of setup at SS on nine
# endpoints, every one launched by u_inverse/c_valid_port (SDFHx1, L flavour,
# 68.3 ps from clock to output), with no cell of those paths left to try.
# Here each register that launches or captures a path below ECO_FIX_MARGIN
# takes a faster flavour of the same cell where its worst endpoint gains, the
# worst setup does not fall and the worst hold stays at or above the smaller
# of ECO_HOLD_MARGIN and its value before. Flavours share their footprint,
# which is checked, so no wire changes.
#
# Input: 5_5_eco.odb, the ECO stage's result as it wrote it (the Makefile
# keeps that copy, so that this stage repeats from it), and the extraction
# of its wires (ECO_SPEF). Output: 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(CEQ_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
# each master swap reports its nets to the global router
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

proc fix_worst {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc fix_slack {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}
# the flavours of a register faster than its own (R, then L, then SL)
proc fix_flavours {master} {
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return {}
    }
    set order [dict get {R {L SL} L {SL} SL {}} $flavour]
    set found {}
    foreach other $order {
        set cell [[ord::get_db] findMaster $stem$other]
        if {$cell ne "NULL" && [$cell getWidth] == [$master getWidth] && [$cell getHeight] == [$master getHeight]} {
            set same 1
            foreach mterm [$master getMTerms] {
                set twin [$cell findMTerm [$mterm getName]]
                if {$twin eq "NULL" || [[$twin getBBox] xMin] != [[$mterm getBBox] xMin]
                        || [[$twin getBBox] yMax] != [[$mterm getBBox] yMax]} {
                    set same 0
                }
            }
            if {$same} {
                lappend found $other
            }
        }
    }
    return [lmap other $found {get_lib_cells "*_SS_*/$stem$other"}]
}

set margin $::env(ECO_FIX_MARGIN)
set hold_floor [expr {min([fix_worst min], $::env(ECO_HOLD_MARGIN))}]
puts [format "eco fix before: setup %.1f ps, hold %.1f ps (floor %.1f ps)" [fix_worst max] [fix_worst min] $hold_floor]

# registers of the endpoints below the margin, by the timer's names, with the
# endpoint each serves
set registers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end [get_property $path_end endpoint]
    foreach pin [list [get_property $path_end startpoint] $end] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [dict exists $registers $name]} {
            continue
        }
        dict set registers $name [list $cell $end]
    }
}
puts "eco fix: [dict size $registers] registers launch or capture a path below $margin ps"

set swaps 0
dict for {name entry} $registers {
    lassign $entry cell pin
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set original [get_lib_cells -of_objects $cell]
    set base_end [fix_slack $pin]
    set base_setup [fix_worst max]
    set best ""
    set best_end $base_end
    foreach flavour [fix_flavours $master] {
        replace_cell $cell $flavour
        set now [fix_slack $pin]
        if {$now > $best_end + 0.2 && [fix_worst max] >= $base_setup - 0.01 && [fix_worst min] >= $hold_floor} {
            set best $flavour
            set best_end $now
        }
    }
    if {$best eq ""} {
        replace_cell $cell $original
        continue
    }
    replace_cell $cell $best
    incr swaps
    puts [format "eco fix: %s %s -> %s, %s %.1f -> %.1f ps" $name [$master getName] [get_name $best] \
        [get_full_name $pin] $base_end $best_end]
}
puts [format "eco fix: %d registers swapped; setup %.1f ps, hold %.1f ps" $swaps [fix_worst max] [fix_worst min]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
