package require json

set limit_pct 15.0
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "ceq_power_window/bench/dut"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]

proc fail {message} {
    puts "idle power: FAIL $message"
    exit 1
}
source [file join [file dirname [info script]] common.tcl]

need_files {CHECK_DB CHECK_SDC CHECK_ACTIVITY CHECK_REPORT}
need_libraries CHECK_LIBS
if {$corner eq ""} {
    fail "CHECK_CORNER names no corner"
}
foreach file {idle.saif idle.window.log idle.bench.log} {
    if {![file exists [file join $::env(CHECK_ACTIVITY) $file]]} {
        fail "no $file in $::env(CHECK_ACTIVITY)"
    }
}

# full load
# The full-load figure is the sign-off's workload power, whose gate-level run
# gives every pin its activity. The timer's own propagation from register
# activity overstates the arithmetic's toggling severalfold under load, so
# it serves only the idle window, where that logic is still.
set file [open $::env(CHECK_REPORT) r]
set report [::json::json2dict [read $file]]
close $file
set digest [lindex [exec sha256sum $::env(CHECK_DB)] 0]
if {![dict exists $report inputs] || $digest ni [dict values [dict get $report inputs]]} {
    fail "[file tail $::env(CHECK_REPORT)] was not made on [file tail $::env(CHECK_DB)]"
}
if {![dict exists $report checks power status]} {
    fail "[file tail $::env(CHECK_REPORT)] holds no power check"
}
set signoff_power [dict get $report checks power]
if {[dict get $signoff_power status] ne "pass"} {
    fail "the sign-off's power check did not pass ([dict get $signoff_power status])"
}
set workload_text ""
foreach item [dict get $signoff_power items] {
    if {[dict get $item name] eq "total"} {
        set workload_text [dict get $item text]
    }
}
if {![regexp {on the run (\S+), mode (\S+), corner (\S+)$} $workload_text -> workload_run workload_mode workload_corner]} {
    fail "the sign-off's power check names no run and corner: $workload_text"
}
if {$workload_corner ne $corner} {
    fail "the sign-off's workload power is at $workload_corner, this check at $corner"
}
set figures [dict get $signoff_power figures]
foreach name {power_mw macro_power_mw pad_power_mw workload_ns} {
    if {![dict exists $figures $name value]} {
        fail "the sign-off's power check has no figure $name"
    }
    set signoff($name) [dict get $figures $name value]
}
set full_mw [expr {$signoff(power_mw) - $signoff(macro_power_mw) - $signoff(pad_power_mw)}]
if {$full_mw <= 0.0} {
    fail "no full-load power"
}

# the bench must pass the idle run in full, and the traced run must report its window
set folder $::env(CHECK_ACTIVITY)
set file [open [file join $folder idle.bench.log] r]
set text [read $file]
close $file
if {![regexp -line {^BENCH PASS$} $text]} {
    fail "the idle run of the bench did not pass"
}
set file [open [file join $folder idle.window.log] r]
set text [read $file]
close $file
if {![regexp -line {^POWER WINDOW START (\d+) ps$} $text -> start]
        || ![regexp -line {^POWER WINDOW END (\d+) ps$} $text -> end]} {
    fail "idle.window.log reports no window"
}
if {$end <= $start} {
    fail "the idle window is empty"
}
set window_ps [expr {double($end - $start)}]

# Verilator's SAIF of the RTL, opened at the window start: T1 and TC count
# from the opening, so each is divided by the window, not by DURATION. A bit
# that is 1 at the opening gets one toggle too many, at most one a window.
set path [file join $folder idle.saif]
set file [open $path r]
set stack {}
set table {}
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
        lappend stack ""
    } elseif {$line eq ")"} {
        set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$} $line -> net high toggles]} {
        set where [join [lrange $stack 0 end-1] /]
        if {$where eq $scope} {
            dict set table [string map {\\ {}} $net] [list $high $toggles]
        } elseif {[string first "$scope/" $where] == 0} {
            dict set table [string range $where [string length $scope]+1 end]/[string map {\\ {}} $net] [list $high $toggles]
        }
    } elseif {[regexp {^(//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) .*\))$} $line]} {
        continue
    } elseif {$line ne ""} {
        close $file
        fail "line $line_number of $path is not read: $line"
    }
}
close $file
if {[dict size $table] == 0} {
    fail "$path holds no net below $scope"
}

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set parasitics [read_design $::env(CHECK_DB) $::env(CHECK_LIBS) $spef]
source_constraints $::env(CHECK_SDC)
set scene [sta::cmd_scene]

# flops, found by their RTL names, and the other cells
set registers {}
set register_names {}
foreach inst [all_registers -cells -edge_triggered] {
    if {[$inst find_pin Q] ne "NULL" || [$inst find_pin QN] ne "NULL"} {
        lappend registers $inst
        dict set register_names [get_full_name $inst] 1
    }
}
set others {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {![dict exists $register_names $name]} {
        lappend others [list [string map {. /} $name] $inst]
    }
}
# A register with a bit that the RTL lacks was re-encoded by synthesis (an FSM
# made one-hot), or is declared with a low index other than 0, which the SAIF
# does not keep, so none of its bits takes the RTL's activity.
set groups {}
foreach register $registers {
    set rtl [string map {. /} [regsub {\$_[A-Z0-9_]+_$} [get_full_name $register] {}]]
    dict lappend groups [regsub {\[\d+\]$} $rtl {}] [list $register $rtl]
}

set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}

# the simulated clock must be the constraints' clock
if {![dict exists $table clk]} {
    fail "the idle activity has no clk"
}
set simulated [expr {2.0 * $window_ps / [lindex [dict get $table clk] 1]}]
set period [get_property [get_clocks clk] period]
if {abs($simulated - $period) > 0.01 * $period} {
    fail [format "the idle run clocks clk at %.2f ps, the constraints at %.2f ps" $simulated $period]
}

# register outputs; SDFH and DFFHQN drive QN, the inverse of the RTL register
set annotated {}
set matched 0
set unmatched {}
dict for {group bits} $groups {
    set complete 1
    foreach bit $bits {
        if {![dict exists $table [lindex $bit 1]]} {
            set complete 0
        }
    }
    if {!$complete} {
        foreach bit $bits {
            lappend unmatched [get_full_name [lindex $bit 0]]
        }
        continue
    }
    foreach bit $bits {
        lassign $bit register rtl
        lassign [dict get $table $rtl] high toggles
        set density [expr {$toggles / ($window_ps * 1e-12)}]
        set duty [expr {min(1.0, $high / $window_ps)}]
        foreach port {Q QN} {
            set pin [$register find_pin $port]
            if {$pin eq "NULL"} {
                continue
            }
            sta::set_power_pin_activity $pin $density [expr {$port eq "QN" ? 1.0 - $duty : $duty}]
            lappend annotated $pin
        }
        incr matched
    }
}

# outputs of macros and clock gates that the RTL instantiates by name
set scopes {}
foreach key [dict keys $table] {
    dict set scopes [file dirname $key] 1
}
set cells 0
foreach entry $others {
    lassign $entry name inst
    if {![dict exists $scopes $name]} {
        continue
    }
    set found 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set key $name/[get_property $pin lib_pin_name]
        if {[dict exists $table $key]} {
            lassign [dict get $table $key] high toggles
            sta::set_power_pin_activity $pin [expr {$toggles / ($window_ps * 1e-12)}] [expr {min(1.0, $high / $window_ps)}]
            lappend annotated $pin
            set found 1
        }
    }
    incr cells $found
}

# data inputs
set ports 0
foreach port $inputs {
    set name [get_full_name $port]
    if {[dict exists $table $name]} {
        lassign [dict get $table $name] high toggles
        set pin [sta::get_port_pin $port]
        sta::set_power_pin_activity $pin [expr {$toggles / ($window_ps * 1e-12)}] [expr {min(1.0, $high / $window_ps)}]
        lappend annotated $pin
        incr ports
    }
}

# share of annotated pins, as the timer counts them
set annotation [report_text sta::report_activity_annotation]
if {![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    fail "no annotation count in: $annotation"
}
set set_pins [llength $annotated]
set share [expr {100.0 * $set_pins / ($set_pins + $unannotated)}]
set register_share [expr {100.0 * $matched / [llength $registers]}]

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups
set power [sta::design_power $scene]
if {[llength $power] != 24} {
    fail "design_power gave [llength $power] figures, not 24"
}
lassign [lrange $power 0 3] internal switching leakage total
set sequential [lindex $power 7]
set combinational [lindex $power 11]
set clock [lindex $power 15]
set macro [lindex $power 19]
set pad [lindex $power 23]
set idle_mw [expr {($total - $macro - $pad) * 1e3}]

puts [format "idle      window %.3f us (%d cycles of clk)" [expr {$window_ps / 1e6}] [expr {round($window_ps / $period)}]]
puts [format "idle      registers %d of %d annotated (%.2f%%), %d macro and gate cells, %d inputs" \
    $matched [llength $registers] $register_share $cells $ports]
puts [format "idle      pins %d annotated of %d (%.2f%%), the rest propagated" $set_pins [expr {$set_pins + $unannotated}] $share]
puts [format "idle      standard cells %.3f mW: sequential %.3f, combinational %.3f, clock network %.3f" \
    $idle_mw [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}]]
puts [format "idle      macros %.3f mW, left out; leakage of all cells %.3f mW" [expr {$macro * 1e3}] [expr {$leakage * 1e3}]]
foreach name [lrange $unmatched 0 9] {
    puts "idle register without RTL activity: $name"
}
puts [format "full load %.3f mW of standard cells: sign-off power %.3f mW less macros %.3f mW and pads %.3f mW" \
    $full_mw $signoff(power_mw) $signoff(macro_power_mw) $signoff(pad_power_mw)]
puts [format "full load run %s, mode %s, corner %s, %.3f us, from %s" \
    $workload_run $workload_mode $workload_corner [expr {$signoff(workload_ns) / 1e3}] [file tail $::env(CHECK_REPORT)]]
puts "parasitics      $parasitics"
puts "corner          $corner"
puts [format "figure power_idle_mw %.4f" $idle_mw]
puts [format "figure power_full_load_mw %.4f" $full_mw]
puts [format "figure power_idle_registers_pct %.2f" $register_share]
if {$register_share < 95.0} {
    fail [format "only %.1f%% of the registers have activity from the idle run" $register_share]
}

set ratio [expr {100.0 * $idle_mw / $full_mw}]
puts [format "figure power_idle_pct %.2f" $ratio]
if {$ratio > $limit_pct} {
    fail [format "idle %.3f mW is %.2f%% of full load %.3f mW, limit %.0f%%" $idle_mw $ratio $full_mw $limit_pct]
}
puts [format "idle power: pass, idle %.3f mW is %.2f%% of full load %.3f mW, limit %.0f%%" $idle_mw $ratio $full_mw $limit_pct]
