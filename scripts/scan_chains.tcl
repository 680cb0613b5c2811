proc fail {message} {
    puts "scan chains: FAIL $message"
    exit 1
}

foreach variable {SCAN_DB SCAN_CHAINS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
if {![file exists $::env(SCAN_DB)]} {
    fail "$::env(SCAN_DB) does not exist"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain pins reachable from a net through buffers and inverters, each as
# {kind object inversions}: a scan input (SI), a lockup latch input (D) or
# the chain's own scan_out port. Buffers that repair added may also feed
# functional logic, so every branch is searched.
proc chain_loads {net port inversions depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst $inversions]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend found [list latch $inst $inversions]
        } elseif {$pin eq "A" && $depth < 16 && [regexp {^(BUF|INV|CKINV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set step [expr {$kind eq "BUF" ? 0 : 1}]
                lappend found {*}[chain_loads $output $port [expr {$inversions + $step}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set file [open $::env(SCAN_CHAINS) w]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL" || [$block findBTerm $port] eq "NULL"} {
        fail "chain $chain has no connected scan_in or scan_out port"
    }
    set net [$start getNet]
    set flops 0
    set inversions 0
    set latches 0
    set seen [dict create]
    while 1 {
        set loads [chain_loads $net $port 0 0]
        if {[llength $loads] != 1} {
            close $file
            fail "chain $chain: net [$net getName] after $flops flops reaches [llength $loads] chain pins"
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen $object]} {
            close $file
            fail "chain $chain: loop at [$object getName]"
        }
        dict set seen $object 1
        if {$kind eq "flop"} {
            incr flops
            incr inversions
            set net [[$object findITerm QN] getNet]
        } else {
            incr latches
            set net [[$object findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            close $file
            fail "chain $chain: [$object getName] has an open output"
        }
    }
    puts $file "$chain $flops $inversions $latches"
    puts "scan chains: chain $chain, $flops flops, $inversions inversions, $latches lockup latches"
    incr chained $flops
}
close $file

if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on the chains"
}
puts "scan chains: $chained scan flops on 8 chains"
