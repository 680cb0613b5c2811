proc fail {message} {
    puts "wire rc: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

need_files {REPORT_DB REPORT_SPEF REPORT_RC} isfile
need_libraries REPORT_LIBS
if {![info exists ::env(REPORT_OUT)] || $::env(REPORT_OUT) eq ""} {
    fail "REPORT_OUT names no table to write"
}

read_db $::env(REPORT_DB)
foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
source $::env(REPORT_RC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        lappend routed $net
    }
}
puts "wire rc: [llength $routed] routed signal and clock nets"

proc wire_caps {nets} {
    set caps {}
    foreach net $nets {
        lappend caps [[sta::find_net [$net getName]] wire_capacitance $::scene max]
    }
    return $caps
}

proc wire_resistances {nets} {
    set resistances {}
    foreach net $nets {
        lappend resistances [rsz::sum_parasitic_network_resist [sta::find_net [$net getName]]]
    }
    return $resistances
}

# estimates of the wire settings under test
estimate_parasitics -global_routing
set route_cap [wire_caps $routed]
set route_res [wire_resistances $routed]
estimate_parasitics -placement
set place_cap [wire_caps $routed]

# Steiner lengths of the placement estimate
# At 1 fF/um in one direction and next to nothing in the other, the estimated
# wire capacitance in fF is the tree's length in um in that direction.
foreach type {-signal -clock} {
    set_wire_rc $type -h_resistance 1e-9 -v_resistance 1e-9 -h_capacitance 1 -v_capacitance 1e-9
}
estimate_parasitics -placement
set steiner_h [wire_caps $routed]
foreach type {-signal -clock} {
    set_wire_rc $type -h_resistance 1e-9 -v_resistance 1e-9 -h_capacitance 1e-9 -v_capacitance 1
}
estimate_parasitics -placement
set steiner_v [wire_caps $routed]

read_spef $::env(REPORT_SPEF)
set extracted_cap [wire_caps $routed]
set extracted_res [wire_resistances $routed]

# layer columns: routing layers in um, cut layers in vias
set columns {}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend columns [$layer getName]
        lappend routing [expr {[$layer getType] eq "ROUTING"}]
    }
}
set first [[lindex [$tech getLayers] 0] getNumber]
set indices {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend indices [expr {[$layer getNumber] - $first}]
    }
}

proc layer_columns {lengths} {
    set values {}
    foreach index $::indices is_routing $::routing {
        set value [lindex $lengths $index]
        lappend values [expr {$is_routing ? [ord::dbu_to_microns $value] : $value}]
    }
    return $values
}

set file [open $::env(REPORT_OUT) w]
set header {net type pins steiner_h steiner_v place_cap route_cap route_res extracted_cap extracted_res}
foreach name $columns {
    lappend header route_$name
}
foreach name $columns {
    lappend header guide_$name
}
puts $file [join $header ,]
foreach net $routed rc $route_cap rr $route_res pc $place_cap sh $steiner_h sv $steiner_v \
        xc $extracted_cap xr $extracted_res {
    set pins [expr {[$net getITermCount] + [llength [$net getBTerms]]}]
    set row [list [$net getName] [string tolower [$net getSigType]] $pins \
        [format %.4f [expr {$sh * 1e15}]] [format %.4f [expr {$sv * 1e15}]] \
        [format %.5g [expr {$pc * 1e15}]] [format %.5g [expr {$rc * 1e15}]] [format %.5g $rr] \
        [format %.5g [expr {$xc * 1e15}]] [format %.5g $xr]]
    lappend row {*}[layer_columns [drt::route_layer_lengths [$net getWire]]]
    lappend row {*}[layer_columns [grt::route_layer_lengths $net]]
    puts $file [join $row ,]
}
close $file
puts "wire rc: wrote $::env(REPORT_OUT)"
