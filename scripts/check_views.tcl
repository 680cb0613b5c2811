package require json

set corners {SS TT FF}
set mode func
set design ceq
set dbu_tolerance 0.001
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

proc fail {message} {
    puts "check views: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

need_files {CHECK_DB CHECK_VIEWS CHECK_SIGNOFF}
set views $::env(CHECK_VIEWS)
set signoff $::env(CHECK_SIGNOFF)
set timing [file join $signoff timing $mode]
set required [list [file join $signoff report.json] [file join $views $design.lef]]
foreach corner $corners {
    lappend required [file join $views ${design}_$corner.lib] [file join $views ${design}_${corner}_output_min.csv]
    foreach file {sta.tsv sta.tcl effective.sdc setup.rpt hold.rpt} {
        lappend required [file join $timing $corner $file]
    }
}
foreach file $required {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

set failed 0
set passed 0
set skipped 0
proc item {status name text} {
    switch -- $status {
        pass { incr ::passed }
        FAIL { incr ::failed }
        skip { incr ::skipped }
        note {}
        default { fail "item $name has status $status" }
    }
    puts [format "%-4s %-44s %s" $status $name $text]
}

proc read_text {path} {
    set file [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set text [read $file]
    close $file
    return $text
}

# hand-off files
foreach name [list $design.gds $design.lef $design.v $design.spef $design.sdc ${design}_placement.tcl \
        {*}[lmap corner $corners { string cat ${design}_$corner.lib }] \
        {*}[lmap corner $corners { string cat ${design}_${corner}_output_min.csv }]] {
    set path [file join $views $name]
    if {[file exists $path] && [file size $path] > 0} {
        item pass "file $name" "[file size $path] bytes"
    } else {
        item FAIL "file $name" "missing or empty"
    }
}

# the sign-off must have timed this database
set report [::json::json2dict [read_text [file join $signoff report.json]]]
set digest [lindex [exec sha256sum $::env(CHECK_DB)] 0]
set signed ""
if {[dict exists $report inputs]} {
    dict for {path hash} [dict get $report inputs] {
        if {[string match *.odb $path]} {
            set signed $hash
        }
    }
}
if {$signed eq ""} {
    fail "the sign-off report names no database among its inputs"
}
if {$signed eq $digest} {
    item pass "database" "[file tail $::env(CHECK_DB)] is the database of the sign-off report (sha256 [string range $digest 0 11])"
} else {
    item FAIL "database" "[file tail $::env(CHECK_DB)] sha256 [string range $digest 0 11], the sign-off timed [string range $signed 0 11]"
}
foreach corner $corners {
    set found 0
    if {[dict exists $report checks slack items]} {
        foreach entry [dict get $report checks slack items] {
            if {[dict get $entry name] eq "setup/$mode/$corner"} {
                set found 1
            }
        }
    }
    if {!$found} {
        fail "the sign-off report has no setup/$mode/$corner item"
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
lassign $die_box die_x0 die_y0 die_x1 die_y1

proc near {a b} {
    expr {abs($a - $b) <= $::dbu_tolerance}
}

proc same_box {a b} {
    foreach x $a y $b {
        if {![near $x $y]} {
            return 0
        }
    }
    return 1
}

proc edge {box} {
    lassign $box x0 y0 x1 y1
    set edges {}
    if {[near $x0 $::die_x0]} { lappend edges west }
    if {[near $x1 $::die_x1]} { lappend edges east }
    if {[near $y0 $::die_y0]} { lappend edges south }
    if {[near $y1 $::die_y1]} { lappend edges north }
    return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}

proc box_text {box} {
    join [lmap value $box { format %.3f $value }] " "
}

# abstract
# shapes of each PIN as {layer box}, and OBS boxes by layer
set lef_pins {}
set lef_obstructions {}
set lef_size {}
set lef_origin {0 0}
set lef_macro ""
set section ""
set pin ""
set layer ""
set line_number 0
foreach line [split [read_text [file join $views $design.lef]] \n] {
    incr line_number
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> lef_macro]} {
        set section macro
    } elseif {[regexp {^SIZE ([-0-9.]+) BY ([-0-9.]+) ;$} $line -> width height]} {
        set lef_size [list $width $height]
    } elseif {[regexp {^ORIGIN ([-0-9.]+) ([-0-9.]+) ;$} $line -> x y]} {
        set lef_origin [list $x $y]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
        set section pin
        dict set lef_pins $pin {direction "" use "" shapes {}}
    } elseif {$section eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> value]} {
        dict set lef_pins $pin direction $value
    } elseif {$section eq "pin" && [regexp {^USE (\S+) ;$} $line -> value]} {
        dict set lef_pins $pin use $value
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $line -> x0 y0 x1 y1]} {
        set box [list [expr {$x0 - [lindex $lef_origin 0]}] [expr {$y0 - [lindex $lef_origin 1]}] \
            [expr {$x1 - [lindex $lef_origin 0]}] [expr {$y1 - [lindex $lef_origin 1]}]]
        if {$section eq "pin"} {
            dict with lef_pins $pin {
                lappend shapes [list $layer $box]
            }
        } elseif {$section eq "obs"} {
            dict lappend lef_obstructions $layer $box
        } else {
            fail "line $line_number of $design.lef: a RECT outside PIN and OBS"
        }
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {[regexp {^END (\S+)$} $line -> name] && $section eq "pin" && $name eq $pin} {
        set section macro
    } elseif {$line eq "END" && $section eq "obs"} {
        set section macro
    }
}
if {$lef_macro ne $design} {
    fail "$design.lef holds no MACRO $design"
}
if {[llength $lef_size] != 2} {
    fail "$design.lef gives no SIZE"
}

# outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set status [expr {[near [lindex $lef_size 0] $die_width] && [near [lindex $lef_size 1] $die_height] \
    && [near $die_x0 [expr {-[lindex $lef_origin 0]}]] && [near $die_y0 [expr {-[lindex $lef_origin 1]}]] ? "pass" : "FAIL"}]
item $status "lef outline" [format "SIZE %s x %s origin (%s, %s), database die %.3f x %.3f at (%.3f, %.3f)" \
    {*}$lef_size {*}$lef_origin $die_width $die_height $die_x0 $die_y0]

# signal pins
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set signal_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signal_ports $name [$bterm getIoType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
        }
    }
    if {[llength $shapes] != 1} {
        item FAIL "lef pin $name" "the database has [llength $shapes] pin shapes, one expected"
        continue
    }
    lassign [lindex $shapes 0] db_layer db_box
    set db_text "[$bterm getIoType] $db_layer [edge $db_box] ([box_text $db_box])"
    if {![dict exists $lef_pins $name]} {
        item FAIL "lef pin $name" "missing, database $db_text"
        continue
    }
    set lef_shapes [dict get $lef_pins $name shapes]
    set lef_direction [dict get $lef_pins $name direction]
    if {[llength $lef_shapes] != 1} {
        item FAIL "lef pin $name" "[llength $lef_shapes] shapes, database $db_text"
        continue
    }
    lassign [lindex $lef_shapes 0] lef_layer lef_box
    set status [expr {$lef_direction eq [$bterm getIoType] && [dict get $lef_pins $name use] eq "SIGNAL" \
        && $lef_layer eq $db_layer && [same_box $lef_box $db_box] ? "pass" : "FAIL"}]
    item $status "lef pin $name" "$lef_direction $lef_layer [edge $lef_box] ([box_text $lef_box]), database $db_text"
}
dict for {name entry} $lef_pins {
    if {[dict get $entry use] ni {POWER GROUND} && ![dict exists $signal_ports $name]} {
        item FAIL "lef pin $name" "not a signal port of the database"
    }
}

# supply pins
foreach net_name {VDD VSS} use {POWER GROUND} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        item FAIL "lef supply $net_name" "the database has no port $net_name"
        continue
    }
    set db_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend db_shapes [[$box getTechLayer] getName] \
                [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    set lef_shapes {}
    if {[dict exists $lef_pins $net_name]} {
        foreach shape [dict get $lef_pins $net_name shapes] {
            dict lappend lef_shapes {*}$shape
        }
        if {[dict get $lef_pins $net_name use] ne $use} {
            item FAIL "lef supply $net_name" "USE [dict get $lef_pins $net_name use], $use expected"
        }
    }
    foreach layer [lsort -unique [concat $supply_layers [dict keys $db_shapes] [dict keys $lef_shapes]]] {
        set db_boxes [expr {[dict exists $db_shapes $layer] ? [dict get $db_shapes $layer] : {}}]
        set lef_boxes [expr {[dict exists $lef_shapes $layer] ? [dict get $lef_shapes $layer] : {}}]
        set matched 0
        foreach lef_box $lef_boxes {
            foreach db_box $db_boxes {
                if {[same_box $lef_box $db_box]} {
                    incr matched
                    break
                }
            }
        }
        set status [expr {[llength $lef_boxes] > 0 && $matched == [llength $lef_boxes] \
            && $matched == [llength $db_boxes] && $layer in $supply_layers ? "pass" : "FAIL"}]
        item $status "lef supply $net_name $layer" "[llength $lef_boxes] shapes, [llength $db_boxes] in the database, $matched alike"
    }
}

# obstructions
proc covered {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $::die_x0)}]
        set y0 [expr {max($y0, $::die_y0)}]
        set x1 [expr {min($x1, $::die_x1)}]
        set y1 [expr {min($y1, $::die_y1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        if {[near $x0 $::die_x0] && [near $y0 $::die_y0] && [near $x1 $::die_x1] && [near $y1 $::die_y1]} {
            return 100.0
        }
    }
    return [expr {min(100.0, 100.0 * $area / (($::die_x1 - $::die_x0) * ($::die_y1 - $::die_y0)))}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {min($ax1, $bx1) - max($ax0, $bx0) > $::dbu_tolerance && min($ay1, $by1) - max($ay0, $by0) > $::dbu_tolerance}
}

foreach layer $signal_layers {
    set boxes [expr {[dict exists $lef_obstructions $layer] ? [dict get $lef_obstructions $layer] : {}}]
    set share [covered $boxes]
    item [expr {$share >= 100.0 ? "pass" : "FAIL"}] "lef obstruction $layer" [format "%.1f%% of the die" $share]
}

# shapes on the supply layers that are not within a pin of their own net
proc inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$x0 >= $ox0 - $::dbu_tolerance && $y0 >= $oy0 - $::dbu_tolerance \
        && $x1 <= $ox1 + $::dbu_tolerance && $y1 <= $oy1 + $::dbu_tolerance}
}

set db_pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend db_pin_boxes "[[$bterm getNet] getName] [[$box getTechLayer] getName]" \
                [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}
set foreign_shapes {}
set pin_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layers [shape_layers $sbox]
            set box [list [expr {[$sbox xMin] / $dbu}] [expr {[$sbox yMin] / $dbu}] [expr {[$sbox xMax] / $dbu}] [expr {[$sbox yMax] / $dbu}]]
            foreach layer $layers {
                if {$layer ni $supply_layers} {
                    continue
                }
                set within 0
                set key "[$net getName] $layer"
                if {[dict exists $db_pin_boxes $key]} {
                    foreach pin_box [dict get $db_pin_boxes $key] {
                        if {[inside $box $pin_box]} {
                            set within 1
                            break
                        }
                    }
                }
                if {$within} {
                    dict incr pin_shapes $layer
                } else {
                    dict lappend foreign_shapes $layer $box
                }
            }
        }
    }
}

# Signal wires are read from each net's wire encoding, because the database
# keeps no list of the layers that a net uses.
set routing_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set decoder [odb::dbWireDecoder]
set routed_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $routing_opcodes && [[$decoder getLayer] getName] in $supply_layers} {
            dict lappend routed_nets [[$decoder getLayer] getName] [$net getName]
            break
        }
    }
}
foreach inst [$block getInsts] {
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer in $supply_layers} {
            set box [$inst getBBox]
            dict lappend foreign_shapes $layer [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}

# An obstruction over a supply pin on the pin's own layer hides the pin from
# the chip's router and grid, so a supply layer may be obstructed only away
# from its pins, and must be obstructed over every other shape that it holds.
foreach layer $supply_layers {
    set boxes [expr {[dict exists $lef_obstructions $layer] ? [dict get $lef_obstructions $layer] : {}}]
    set hidden 0
    set pins 0
    foreach net_name {VDD VSS} {
        if {![dict exists $lef_pins $net_name]} {
            continue
        }
        foreach shape [dict get $lef_pins $net_name shapes] {
            lassign $shape pin_layer pin_box
            if {$pin_layer ne $layer} {
                continue
            }
            incr pins
            foreach box $boxes {
                if {[overlap $box $pin_box]} {
                    incr hidden
                    break
                }
            }
        }
    }
    set shapes [expr {[dict exists $foreign_shapes $layer] ? [dict get $foreign_shapes $layer] : {}}]
    set open 0
    foreach shape $shapes {
        set hit 0
        foreach box $boxes {
            if {[inside $shape $box]} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            incr open
        }
    }
    set nets [expr {[dict exists $routed_nets $layer] ? [dict get $routed_nets $layer] : {}}]
    item [expr {$hidden == 0 && $open == 0 && ![llength $nets] ? "pass" : "FAIL"}] "lef obstruction $layer" \
        [format "%.1f%% of the die, over %d of its %d supply pin shapes; %d supply shapes of the database within the pins, %d other shapes, %d of them not obstructed; %d signal nets on the layer%s" \
            [covered $boxes] $hidden $pins [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : 0}] [llength $shapes] $open [llength $nets] [expr {[llength $nets] ? " ([lrange $nets 0 4])" : ""}]]
}

# liberty views
# Each sign-off slack is turned into the arc value that gives the same slack
# under the sign-off's own budget, with no source latency and an ideal driver
# at every port, as in the views. The sign-off launches at the late and
# captures at the early source latency (s_axil_aclk 35 and 110 ps), and those
# terms are kept. The clock ports' driver delay is read from its path reports,
# and a data port's is scaled from it by pin capacitance. The time model is
# written without the derates, so their share of each slack is estimated as
# the derate times the launch and capture delays and taken off. An output's
# hold is compared from the minimum table beside each view, not from its arc,
# because the time model keeps only the latest arrival.
# The residual limit is 10% of the clock's mean register arrival at the
# corner. The sign-off gives that arrival only as the mean of early and late,
# and its early and late delays spread 2 to 3% beyond the derates on both the
# launch and the capture path, each about as long as the arrival.
set residual_share 0.10

proc table_value {table load} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set at 0
    while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
        incr at
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# the delay that a load adds to an arc, from its table
proc load_term {tables kind load} {
    if {![dict exists $tables $kind]} {
        fail "an arc has no $kind table"
    }
    set table [dict get $tables $kind]
    expr {[table_value $table $load] - [table_value $table 0.0]}
}

# the larger of the rise and fall tables
proc arc_value {tables kinds load} {
    set values {}
    foreach kind $kinds {
        if {[dict exists $tables $kind]} {
            lappend values [table_value [dict get $tables $kind] $load]
        }
    }
    if {![llength $values]} {
        fail "an arc has none of the tables $kinds"
    }
    return [tcl::mathfunc::max {*}$values]
}

# {port {direction D capacitance C clock 0|1 arcs {{type related {kind table}}...}}}
proc read_view {path} {
    set library {}
    set pins {}
    set pin ""
    set supply ""
    set arc ""
    set kind ""
    set line_number 0
    foreach line [split [read_text $path] \n] {
        incr line_number
        set line [string trim $line]
        if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
            dict set library name $name
        } elseif {$pin eq "" && [regexp {^(time_unit|nom_voltage|nom_temperature|nom_process)\s*:\s*"?([^";]+)"?;$} $line -> key value]} {
            dict set library $key $value
        } elseif {[regexp {^capacitive_load_unit \(([0-9.]+),(\S+)\);$} $line -> scale unit]} {
            dict set library capacitive_load_unit "$scale $unit"
        } elseif {[regexp {^voltage_map \((\S+), ([-0-9.]+)\);$} $line -> name value]} {
            dict set library voltage_map $name $value
        } elseif {[regexp {^cell \("?([^")]+)"?\) \{$} $line -> name]} {
            dict set library cell $name
        } elseif {[regexp {^(pin|bus|pg_pin)\s*\("?([^")]+)"?\) \{$} $line -> group name]} {
            if {$pin ne "" && $arc ne ""} {
                dict with pins $pin { lappend arcs $arc }
            }
            set arc ""
            set pin ""
            set supply ""
            if {$group eq "pin"} {
                set pin $name
                dict set pins $pin {direction "" capacitance 0 clock 0 arcs {}}
            } elseif {$group eq "pg_pin"} {
                set supply $name
                dict set library pg_pins $supply {voltage_name "" pg_type ""}
            }
        } elseif {$supply ne "" && [regexp {^(voltage_name|pg_type)\s*:\s*"?([^";]+)"?;$} $line -> key value]} {
            dict set library pg_pins $supply $key $value
        } elseif {$pin ne "" && [regexp {^direction : (\S+);$} $line -> value]} {
            dict set pins $pin direction $value
        } elseif {$pin ne "" && [regexp {^capacitance : ([-0-9.]+);$} $line -> value]} {
            dict set pins $pin capacitance $value
        } elseif {$pin ne "" && $line eq "clock : true;"} {
            dict set pins $pin clock 1
        } elseif {$pin ne "" && $line eq "timing() \{"} {
            if {$arc ne ""} {
                dict with pins $pin { lappend arcs $arc }
            }
            set arc {type "" related "" tables {}}
        } elseif {$arc ne "" && [regexp {^timing_type : (\S+);$} $line -> value]} {
            dict set arc type $value
        } elseif {$arc ne "" && [regexp {^related_pin : "([^"]+)";$} $line -> value]} {
            dict set arc related $value
        } elseif {$arc ne "" && [regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(\S+\) \{$} $line -> kind]} {
            dict set arc tables $kind {{} {}}
        } elseif {$arc ne "" && [regexp {^index_1\("([^"]+)"\);$} $line -> values]} {
            dict set arc tables $kind [list [split [string map {" " ""} $values] ,] {}]
        } elseif {$arc ne "" && [regexp {^values\("([^"]+)"\);$} $line -> values]} {
            set table [dict get $arc tables $kind]
            lset table 1 [split [string map {" " ""} $values] ,]
            dict set arc tables $kind $table
        } elseif {[regexp {^(index_[2-9]|values)\b} $line]} {
            fail "line $line_number of [file tail $path]: a table of more than one dimension"
        }
    }
    if {$pin ne "" && $arc ne ""} {
        dict with pins $pin { lappend arcs $arc }
    }
    dict for {name entry} $pins {
        foreach arc [dict get $entry arcs] {
            if {[dict get $arc type] eq "" || [dict size [dict get $arc tables]] == 0} {
                fail "[file tail $path]: an arc of $name has no type or table"
            }
            dict for {kind table} [dict get $arc tables] {
                if {[llength [lindex $table 1]] == 0} {
                    fail "[file tail $path]: an arc of $name has no values for $kind"
                }
            }
        }
    }
    return [list $library $pins]
}

# nominal voltage, temperature and process of the first cell library that the sign-off read at a corner
proc corner_conditions {sta_script} {
    if {![regexp {set ::so::libs \[list ([^\]]+)\]} [read_text $sta_script] -> libraries]} {
        fail "[file tail $sta_script] names no libraries"
    }
    set path [lindex $libraries 0]
    if {![file exists $path]} {
        fail "the sign-off's library $path no longer exists"
    }
    set file [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set conditions {}
    while {[gets $file line] >= 0 && [dict size $conditions] < 3} {
        if {[regexp {^\s*(nom_voltage|nom_temperature|nom_process)\s*:\s*([-0-9.]+)\s*;} $line -> key value]} {
            dict set conditions $key $value
        }
    }
    close $file
    if {[dict size $conditions] < 3} {
        fail "[file tail $path] gives no nominal conditions"
    }
    return [list [file tail $path] $conditions]
}

proc ps {ns} {
    expr {1000.0 * $ns}
}

# setup and hold relations between rising edges of two clocks from time 0
proc relations {launch capture} {
    set launch_fs [expr {round(1e3 * $launch)}]
    set capture_fs [expr {round(1e3 * $capture)}]
    set a $launch_fs
    set b $capture_fs
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    set common [expr {$launch_fs / $a * $capture_fs}]
    set setup ""
    set hold ""
    for {set edge 0} {$edge < $common} {incr edge $launch_fs} {
        set next [expr {($edge / $capture_fs + 1) * $capture_fs - $edge}]
        set last [expr {($edge / $capture_fs) * $capture_fs - $edge}]
        set setup [expr {$setup eq "" ? $next : min($setup, $next)}]
        set hold [expr {$hold eq "" ? $last : max($hold, $last)}]
    }
    return [list [expr {$setup / 1e3}] [expr {$hold / 1e3}]]
}

foreach corner $corners {
    set here [file join $timing $corner]
    lassign [read_view [file join $views ${design}_$corner.lib]] library pins

    # library and corner
    lassign [corner_conditions [file join $here sta.tcl]] signoff_library conditions
    set status pass
    foreach key {nom_voltage nom_temperature nom_process} {
        if {![dict exists $library $key] || abs([dict get $library $key] - [dict get $conditions $key]) > 1e-6} {
            set status FAIL
        }
    }
    if {[dict get $library name] ne "${design}_$corner" || ![dict exists $library cell] || [dict get $library cell] ne $design} {
        set status FAIL
    }
    item $status "liberty $corner library" [format "%s cell %s at %s V, %s C, process %s; the sign-off's %s at %s V, %s C, process %s" \
        [dict get $library name] [expr {[dict exists $library cell] ? [dict get $library cell] : "none"}] \
        [expr {[dict exists $library nom_voltage] ? [dict get $library nom_voltage] : "?"}] \
        [expr {[dict exists $library nom_temperature] ? [dict get $library nom_temperature] : "?"}] \
        [expr {[dict exists $library nom_process] ? [dict get $library nom_process] : "?"}] \
        $signoff_library [dict get $conditions nom_voltage] [dict get $conditions nom_temperature] [dict get $conditions nom_process]]
    if {![dict exists $library time_unit] || [dict get $library time_unit] ne "1ps" \
            || ![dict exists $library capacitive_load_unit] || [dict get $library capacitive_load_unit] ne "1 fF"} {
        fail "${design}_$corner.lib is not in ps and fF"
    }

    # supply pins, each a pg_pin of its type at the nominal voltage or at 0 V
    set supply_text {}
    set status pass
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set type [dict get {POWER primary_power GROUND primary_ground} [$bterm getSigType]]
        set name [$bterm getName]
        set voltage [expr {$type eq "primary_power" ? [dict get $conditions nom_voltage] : 0.0}]
        if {![dict exists $library pg_pins $name]} {
            set status FAIL
            lappend supply_text "$name no pg_pin"
            continue
        }
        set pg_type [dict get $library pg_pins $name pg_type]
        set voltage_name [dict get $library pg_pins $name voltage_name]
        set mapped [expr {[dict exists $library voltage_map $voltage_name] ? [dict get $library voltage_map $voltage_name] : "none"}]
        if {$pg_type ne $type || $mapped eq "none" || abs($mapped - $voltage) > 1e-6 || [dict exists $pins $name]} {
            set status FAIL
        }
        lappend supply_text "$name $pg_type at $mapped V"
    }
    if {[dict exists $library pg_pins]} {
        dict for {name entry} [dict get $library pg_pins] {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
                set status FAIL
                lappend supply_text "$name is no supply port of the database"
            }
        }
    }
    if {![llength $supply_text]} {
        set status FAIL
        lappend supply_text "the database has no supply ports"
    }
    item $status "liberty $corner supplies" [join $supply_text "; "]

    # sign-off constraints as read
    set periods {}
    set setup_uncertainty {}
    set hold_uncertainty {}
    set early_source {}
    set late_source {}
    set port_delays {}
    set loads {}
    set drivers {}
    set early_derate 1.0
    set late_derate 1.0
    foreach line [split [read_text [file join $here effective.sdc]] \n] {
        if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} {
            dict set periods $clock [ps $period]
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value clock]} {
            dict set ${side}_uncertainty $clock [ps $value]
        } elseif {[regexp {^set_clock_latency -source -(early|late) ([-0-9.]+) \[get_clocks \{(\S+)\}\]$} $line -> side value clock]} {
            dict set ${side}_source $clock [ps $value]
        } elseif {[regexp {^set_clock_latency -source ([-0-9.]+) \[get_clocks \{(\S+)\}\]$} $line -> value clock]} {
            dict set early_source $clock [ps $value]
            dict set late_source $clock [ps $value]
        } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction value clock side port]} {
            dict set port_delays $port $side [list [ps $value] $clock]
        } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
            dict set loads $port $value
        } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> cell port]} {
            dict set drivers $port $cell
        } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
            set ${side}_derate $value
        }
    }
    set derate [expr {max($late_derate - 1.0, 1.0 - $early_derate)}]
    if {[dict size $periods] == 0 || [dict size $port_delays] == 0} {
        fail "the sign-off's constraints at $corner hold no clocks or port delays"
    }
    if {[llength [lsort -unique [dict values $drivers]]] > 1} {
        fail "the sign-off's constraints at $corner use more than one driving cell"
    }
    foreach clock [dict keys $periods] {
        foreach side {early late} {
            if {![dict exists [set ${side}_source] $clock]} {
                dict set ${side}_source $clock 0.0
            }
        }
        foreach side {setup hold} {
            if {![dict exists [set ${side}_uncertainty] $clock]} {
                dict set ${side}_uncertainty $clock 0.0
            }
        }
    }

    # ports
    set mismatched {}
    dict for {name io} $signal_ports {
        if {![dict exists $pins $name] || [string toupper [dict get $pins $name direction]] ne $io} {
            lappend mismatched $name
        }
    }
    dict for {name entry} $pins {
        if {![dict exists $signal_ports $name]} {
            lappend mismatched $name
        }
    }
    foreach clock [dict keys $periods] {
        if {![dict exists $pins $clock] || ![dict get $pins $clock clock]} {
            lappend mismatched "$clock (no clock pin)"
        }
    }
    item [expr {[llength $mismatched] ? "FAIL" : "pass"}] "liberty $corner ports" \
        "[dict size $pins] pins, [dict size $signal_ports] signal ports in the database[expr {[llength $mismatched] ? ", differ: [lrange $mismatched 0 9]" : ""}]"

    # clock port drivers, from the clock paths of the sign-off's reports
    set driver_delays {}
    foreach report {setup.rpt hold.rpt} {
        foreach line [split [read_text [file join $here $report]] \n] {
            if {[regexp {^\s*\d+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+ [\^v] (\S+) \(in\)$} $line -> delay port] \
                    && [dict exists $periods $port]} {
                dict lappend driver_delays $port [ps $delay]
            }
        }
    }
    set clock_driver {}
    set driver_capacitance 0.0
    set driver_delay 0.0
    foreach clock [dict keys $periods] {
        if {![dict exists $pins $clock]} {
            fail "${design}_$corner.lib has no pin $clock"
        }
        if {![dict exists $driver_delays $clock]} {
            fail "the sign-off's path reports at $corner show no driver delay at the port $clock"
        }
        set values [dict get $driver_delays $clock]
        dict set clock_driver $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
        set driver_capacitance [expr {$driver_capacitance + [dict get $pins $clock capacitance]}]
        set driver_delay [expr {$driver_delay + [dict get $clock_driver $clock]}]
    }
    set driver_per_ff [expr {$driver_delay / $driver_capacitance}]

    # mean register arrival of each clock and the sign-off's slack at each port
    set mean_arrival {}
    set references {}
    set slacks {}
    set excepted {}
    set ended 0
    set file [open [file join $here sta.tsv] r]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            reference {
                lassign $fields - clock pin value
                dict set mean_arrival $clock [ps $value]
                dict set references $clock $pin
            }
            slack {
                lassign $fields - side role is_port value end start
                set value [ps $value]
                if {$role in {setup hold}} {
                    set key [list $start $side]
                } elseif {$role in {"output setup" "output hold"}} {
                    set key [list $end $side]
                } else {
                    dict set excepted $start $role
                    continue
                }
                if {![dict exists $slacks $key] || $value < [dict get $slacks $key]} {
                    dict set slacks $key $value
                }
            }
            end {
                set ended 1
            }
        }
    }
    close $file
    if {!$ended} {
        fail "[file join $here sta.tsv] is cut short"
    }
    set tree {}
    set view_arrival {}
    set source_text {}
    foreach clock [dict keys $periods] {
        if {![dict exists $mean_arrival $clock]} {
            fail "the sign-off at $corner gives no mean register arrival for $clock"
        }
        set middle [expr {([dict get $early_source $clock] + [dict get $late_source $clock]) / 2.0}]
        dict set tree $clock [expr {[dict get $mean_arrival $clock] - $middle}]
        dict set view_arrival $clock [expr {[dict get $tree $clock] - [dict get $clock_driver $clock]}]
        lappend source_text [format "%s mean arrival %.1f ps (source %.1f to %.1f, driver %.1f)" $clock \
            [dict get $mean_arrival $clock] [dict get $early_source $clock] [dict get $late_source $clock] [dict get $clock_driver $clock]]
    }
    item note "liberty $corner accounted" "[join $source_text {; }]; derates [format %.2f/%.2f $early_derate $late_derate]; data port driver [format %.2f $driver_per_ff] ps/fF"

    # earliest clock to output, which the timing model leaves out
    set minimum {}
    set file [open [file join $views ${design}_${corner}_output_min.csv] r]
    set header [gets $file]
    if {$header ne "port,clock,rise_ps,fall_ps"} {
        fail "${design}_${corner}_output_min.csv begins with \"$header\""
    }
    while {[gets $file line] >= 0} {
        # an output that no clocked path reaches has no clock and no arrival
        if {![regexp {^([^,]+),([^,]+),([-0-9.]+),([-0-9.]+)$} $line -> port clocks rise fall]
                && ![regexp {^([^,]+),(),(inf),(inf)$} $line -> port clocks rise fall]} {
            fail "${design}_${corner}_output_min.csv: unparsed line \"$line\""
        }
        dict set minimum $port [list $clocks $rise $fall]
    }
    close $file
    set outputs [lsort [dict keys [dict filter $signal_ports value OUTPUT]]]
    set differ {}
    foreach port [lsort -unique [concat $outputs [dict keys $minimum]]] {
        if {$port ni $outputs || ![dict exists $minimum $port]} {
            lappend differ $port
        }
    }
    item [expr {[llength $differ] ? "FAIL" : "pass"}] "liberty $corner minimum table" \
        "[dict size $minimum] ports, [llength $outputs] outputs in the database[expr {[llength $differ] ? ", differ: [lrange $differ 0 9]" : ""}]"

    # the arcs against the sign-off's slack
    set residuals {}
    foreach port [lsort -dictionary [dict keys $pins]] {
        set entry [dict get $pins $port]
        if {[dict get $entry clock]} {
            continue
        }
        set direction [dict get $entry direction]
        foreach check {setup hold} {
            set side [expr {$check eq "setup" ? "max" : "min"}]
            set name "liberty $corner $check $port"
            if {$direction eq "output"} {
                set types {rising_edge falling_edge}
            } else {
                set types [list ${check}_rising ${check}_falling]
            }
            set arcs {}
            foreach arc [dict get $entry arcs] {
                if {[dict get $arc type] in $types} {
                    lappend arcs $arc
                }
            }
            set has_figure [dict exists $slacks [list $port $side]]
            if {![llength $arcs] && !$has_figure} {
                if {[dict exists $excepted $port]} {
                    item pass $name "no arc, and the sign-off times it only as [dict get $excepted $port]"
                } else {
                    item pass $name "no arc, and the sign-off times no path of it"
                }
                continue
            }
            if {![llength $arcs]} {
                item FAIL $name [format "no arc, the sign-off's slack %.1f ps" [dict get $slacks [list $port $side]]]
                continue
            }
            if {![dict exists $port_delays $port $side]} {
                set reason [expr {[dict exists $excepted $port] ? ", and times it only as [dict get $excepted $port]" : ""}]
                item skip $name "not compared: the sign-off's constraints give it no port delay$reason"
                continue
            }
            if {!$has_figure} {
                item skip $name "not compared: no endpoint's worst path in the sign-off starts at this port"
                continue
            }
            set from_table [expr {$direction eq "output" && $check eq "hold"}]
            if {$from_table} {
                set arc_clocks [lsort -unique [lmap arc $arcs { dict get $arc related }]]
                if {![dict exists $minimum $port]} {
                    item FAIL $name "not in the minimum table"
                    continue
                }
                lassign [dict get $minimum $port] table_clocks minimum_rise minimum_fall
                if {[lsort -unique $table_clocks] ne $arc_clocks} {
                    item FAIL $name "the minimum table gives clocks $table_clocks, the view's arcs $arc_clocks"
                    continue
                }
            }
            set slack [dict get $slacks [list $port $side]]
            lassign [dict get $port_delays $port $side] port_delay port_clock
            set port_driver [expr {$direction eq "input" ? [dict get $entry capacitance] * $driver_per_ff : 0.0}]

            # the arc that gives the least slack under the sign-off's budget
            set best ""
            foreach arc $arcs {
                set arc_clock [dict get $arc related]
                if {![dict exists $periods $arc_clock]} {
                    fail "$port at $corner has an arc to $arc_clock, which the sign-off does not define"
                }
                set tables [dict get $arc tables]
                if {$direction eq "output"} {
                    set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
                    set value [arc_value $tables {cell_rise cell_fall} $load]
                    lassign [relations [dict get $periods $arc_clock] [dict get $periods $port_clock]] setup_relation hold_relation
                    set ocv [expr {$derate * ($value + [dict get $clock_driver $arc_clock] - [dict get $tree $port_clock])}]
                    if {$from_table} {
                        # The table is at no external load and carries the
                        # launch's early derate, so the load is added from
                        # the view's own arc and only the capture's derate
                        # and the driver's remain.
                        set value [expr {min($minimum_rise + [load_term $tables cell_rise $load], \
                            $minimum_fall + [load_term $tables cell_fall $load])}]
                        set ocv [expr {$derate * ([dict get $clock_driver $arc_clock] - [dict get $tree $port_clock])}]
                    }
                    if {$check eq "setup"} {
                        set base [expr {$setup_relation + [dict get $early_source $port_clock] + [dict get $view_arrival $port_clock] \
                            - $port_delay - [dict get $setup_uncertainty $port_clock] - [dict get $late_source $arc_clock]}]
                        set view_slack [expr {$base - $value}]
                        set signoff_value [expr {$base - $slack}]
                        set residual [expr {$signoff_value - $ocv - $value}]
                    } else {
                        set base [expr {$hold_relation + [dict get $late_source $port_clock] + [dict get $view_arrival $port_clock] \
                            + [dict get $hold_uncertainty $port_clock] - $port_delay - [dict get $early_source $arc_clock]}]
                        set view_slack [expr {$value - $base}]
                        set signoff_value [expr {$base + $slack}]
                        set residual [expr {$value - $signoff_value - $ocv}]
                    }
                } else {
                    set value [arc_value $tables {rise_constraint fall_constraint} 0.0]
                    lassign [relations [dict get $periods $port_clock] [dict get $periods $arc_clock]] setup_relation hold_relation
                    if {$check eq "setup"} {
                        set base [expr {$setup_relation + [dict get $early_source $arc_clock] - [dict get $setup_uncertainty $arc_clock] \
                            - [dict get $late_source $port_clock] - [dict get $view_arrival $port_clock] - $port_delay - $port_driver}]
                        set ocv [expr {$derate * ([dict get $tree $port_clock] + $value + $port_driver \
                            + 2.0 * [dict get $tree $arc_clock] - [dict get $clock_driver $arc_clock])}]
                    } else {
                        set base [expr {[dict get $early_source $port_clock] + [dict get $view_arrival $port_clock] + $port_delay + $port_driver \
                            - $hold_relation - [dict get $late_source $arc_clock] - [dict get $hold_uncertainty $arc_clock]}]
                        set ocv [expr {$derate * ([dict get $tree $port_clock] + 2.0 * [dict get $tree $arc_clock] \
                            - [dict get $clock_driver $arc_clock] - $value + $port_driver)}]
                    }
                    set view_slack [expr {$base - $value}]
                    set signoff_value [expr {$base - $slack}]
                    set residual [expr {$signoff_value - $ocv - $value}]
                }
                if {$best eq "" || $view_slack < [lindex $best 0]} {
                    set best [list $view_slack $arc_clock $value $signoff_value $ocv $residual]
                }
            }
            lassign $best view_slack arc_clock value signoff_value ocv residual
            set limit [expr {$residual_share * [dict get $tree $port_clock]}]
            set kind [expr {$direction eq "output" ? ($from_table ? "minimum clock to output" : "clock to output") : "$check constraint"}]
            set added [expr {$direction eq "output" && $check eq "hold" ? $ocv : -$ocv}]
            item [expr {abs($residual) <= $limit ? "pass" : "FAIL"}] $name [format \
                "%s %s: view %.1f ps, sign-off %.1f ps %s %.1f ps of derates = %.1f ps, view %s by %.1f ps (limit %.1f)" \
                $kind $arc_clock $value $signoff_value [expr {$added >= 0 ? "+" : "-"}] [expr {abs($added)}] \
                [expr {$signoff_value + $added}] \
                [expr {$residual >= 0 ? "optimistic" : "pessimistic"}] [expr {abs($residual)}] $limit]
            dict lappend residuals "$direction $check" $residual
        }
    }
    dict for {group values} $residuals {
        item note "liberty $corner $group" [format "%d arcs compared, residual %.1f to %.1f ps, mean %.1f ps, positive where the view is optimistic" \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}

set total [expr {$passed + $failed + $skipped}]
set note [expr {$skipped ? ", $skipped not compared" : ""}]
if {$failed} {
    puts "check views: FAIL, $failed of $total items$note"
    exit 1
}
puts "check views: PASS, $passed items$note"
