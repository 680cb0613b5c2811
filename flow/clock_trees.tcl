# Local clock trees of the two-part tree (flow/clock.tcl): the walk from a
# local root to its sinks, and the pads at a root's output. Sourced by
# flow/post_clock.tcl, which builds the pads, and flow/eco_clock.tcl, which
# sets them again on the extracted routed database.

# local trees
# Local roots are the clone or buffer outputs at the taps (gclk_eq_t5,
# clk_regs_t12). Sinks are register and SRAM clock pins, not the tree
# builder's dummy loads, named as the timer names them (no escapes). A tree's leaf buffers drive sinks and no buffer,
# and sinks on a net that also drives buffers are branch sinks.
set ::local_pattern {((?:clk_regs|gclk_[a-z]+)_t\d+)$}

proc local_tree {root} {
    set sinks {}
    set leaves {}
    set branch {}
    set nets [list [[ord::get_db_block] findNet $root]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set buffers 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            set pin [[$iterm getMTerm] getName]
            if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                incr buffers
            } elseif {$pin eq "CLK" || ([[$inst getMaster] isBlock] && $pin eq "clk")} {
                lappend sinks [string map {\\ {}} [$inst getName]]/$pin
                lappend loads $iterm
            }
        }
        set driver [$net getFirstOutput]
        if {$buffers > 0} {
            lappend branch {*}$loads
        } elseif {[llength $loads] > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
        }
    }
    return [dict create sinks $sinks leaves $leaves branch $branch]
}

# A pad goes between a root and its loads, so the newest pad is the one at
# the root, and removing it joins its loads to the root again.
proc add_pad {root master} {
    set block [ord::get_db_block]
    set net [$block findNet $root]
    set count [expr {[dict exists $::ceq_pads $root] ? [llength [dict get $::ceq_pads $root]] : 0}]
    set output [odb::dbNet_create $block clknet_pad_${count}_$root]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_pad_${count}_$root]
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $output
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    dict lappend ::ceq_pads $root $pad
}

proc remove_pad {root} {
    set block [ord::get_db_block]
    set net [$block findNet $root]
    set pads [dict get $::ceq_pads $root]
    set pad [lindex $pads end]
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $output
    dict set ::ceq_pads $root [lrange $pads 0 end-1]
}

