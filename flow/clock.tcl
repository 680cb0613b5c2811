set block [ord::get_db_block]
set db [ord::get_db]

# sram clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of their read columns, so their clock pins are cut off here and joined
# to their read column's local tree once it is built.
set ::ceq_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        dict set ::ceq_sram_clocks [$inst getName] [$net getName]
        $pin disconnect
    }
}

# clock regions
# The core is cut into a grid of regions, each with a tap of the trunk at its
# centre. Every domain (the ungated registers and each root clock gate) gets a
# local tree in each region where it has sinks, so that no leaf hangs on a
# branch point in another part of the core.
# Hooks run inside a proc, so what the procs below share is global.
set columns 4
set rows 4
set core [$block getCoreArea]
set ::ceq_grid [list [$core xMin] [$core yMin] [expr {([$core xMax] - [$core xMin]) / $columns}] \
    [expr {([$core yMax] - [$core yMin]) / $rows}] $columns $rows]

proc region_of {x y} {
    lassign $::ceq_grid core_x core_y width height columns rows
    set column [expr {min($columns - 1, max(0, ($x - $core_x) / $width))}]
    set row [expr {min($rows - 1, max(0, ($y - $core_y) / $height))}]
    return [expr {$row * $columns + $column}]
}
lassign $::ceq_grid core_x core_y region_width region_height

# macro outlines with a margin, to keep taps and trunk buffers off them
set ::ceq_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::ceq_macro_boxes [list [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] \
            [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]]
    }
}

# A point inside a macro moves sideways to the nearer of its two edges.
proc off_macros {x y} {
    foreach box $::ceq_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    return [list $x $y]
}

set ::ceq_taps {}
for {set region 0} {$region < $columns * $rows} {incr region} {
    set x [expr {$core_x + ($region % $columns + 0.5) * $region_width}]
    set y [expr {$core_y + ($region / $columns + 0.5) * $region_height}]
    dict set ::ceq_taps $region [off_macros [expr {int($x)}] [expr {int($y)}]]
}

# sinks by domain and region
# The root clock gates' outputs and the ungated clk net are the domains. A
# region's group of fewer than min_group sinks joins the domain's group in the
# nearest region with enough sinks, which saves a gate and a tree for a
# handful of registers.
set min_group 16
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [[[$inst findITerm GCLK] getNet] getName] $inst
    }
}
set groups {}
foreach domain [list clk {*}[dict keys $gates]] {
    set regions {}
    foreach iterm [[$block findNet $domain] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend regions [region_of $x $y] $iterm
    }
    set large [dict filter $regions script {region sinks} {expr {[llength $sinks] >= $min_group}}]
    dict for {region sinks} $regions {
        if {[dict exists $large $region]} {
            continue
        }
        lassign [dict get $::ceq_taps $region] x y
        set nearest -1
        dict for {other -} $large {
            lassign [dict get $::ceq_taps $other] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
                set target $other
            }
        }
        dict lappend large $target {*}$sinks
    }
    dict set groups $domain $large
}

# trunk
# A tree of equal buffers from the clock port to the taps. Each level splits
# its taps into quadrants at the median x and y, with a buffer at the middle
# of the taps that it serves, so the 16 taps sit three levels below the
# port's repeaters. Whatever the trunk leaves unbalanced is taken up by the
# padding of the local trees after the tree is built.
# The root drives some 210 um of wire to the four quadrant buffers, which
# took 120 ps of slew from a BUFx16f.
set ::ceq_root_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::ceq_trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::ceq_tap_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::ceq_trunk_buffers 0

proc clock_buffer {master name input x y {net_name ""}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block [expr {$net_name eq "" ? "clknet_$name" : $net_name}]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $net
}

proc halves {regions index} {
    set sorted [lsort -integer -index 0 [lmap region $regions {
        list [lindex [dict get $::ceq_taps $region] $index] $region
    }]]
    set half [expr {[llength $sorted] / 2}]
    return [list [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 1}] \
        [lmap entry [lrange $sorted $half end] {lindex $entry 1}]]
}

proc build_trunk {regions input} {
    if {[llength $regions] == 1} {
        dict set ::ceq_tap_nets $regions [clock_buffer $::ceq_tap_master tap_$regions $input \
            {*}[dict get $::ceq_taps $regions]]
        return
    }
    set xs {}
    set ys {}
    foreach region $regions {
        lassign [dict get $::ceq_taps $region] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set master [expr {$::ceq_trunk_buffers == 0 ? $::ceq_root_master : $::ceq_trunk_master}]
    set net [clock_buffer $master trunk_[incr ::ceq_trunk_buffers] $input {*}[off_macros $x $y]]
    foreach part [halves $regions 0] {
        if {[llength $regions] >= 4} {
            foreach quadrant [halves $part 1] {
                build_trunk $quadrant $net
            }
        } else {
            build_trunk $part $net
        }
    }
}

# The port drives a repeater beside it and one half-way to the trunk's root,
# since the root lies some 150 um from the port.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {min([$port_box yMin], [$core yMax] - 2000)}]
set middle_x [expr {$core_x + $columns * $region_width / 2}]
set middle_y [expr {$core_y + $rows * $region_height / 2}]
set input [clock_buffer $::ceq_tap_master trunk_port $clock_net $port_x $port_y]
lassign [off_macros [expr {($port_x + $middle_x) / 2}] [expr {($port_y + $middle_y) / 2}]] x y
set input [clock_buffer $::ceq_tap_master trunk_feed $input $x $y]
set ::ceq_tap_nets {}
build_trunk [lsort -integer [dict keys $::ceq_taps]] $input
utl::info FLW 920 "clock: trunk of [expr {$::ceq_trunk_buffers + 2 + [dict size $::ceq_tap_nets]}] buffers to [dict size $::ceq_tap_nets] taps"

# local roots
# Each group gets a root at its region's tap: a clone of its root clock gate,
# which shares the gate's enable and test enable, or for the ungated
# registers a buffer. The original gate serves its first region.
set regs_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::ceq_local_roots {}
dict for {domain regions} $groups {
    if {$domain ne "clk"} {
        set gate [dict get $gates $domain]
        set enable [[$gate findITerm ENA] getNet]
        set test [[$gate findITerm SE] getNet]
    }
    set first 1
    foreach region [lsort -integer [dict keys $regions]] {
        set tap [dict get $::ceq_tap_nets $region]
        lassign [dict get $::ceq_taps $region] x y
        if {$domain eq "clk"} {
            set root [clock_buffer $regs_master regs_t$region $tap $x $y clk_regs_t$region]
        } else {
            set root [odb::dbNet_create $block ${domain}_t$region]
            $root setSigType CLOCK
            if {$first} {
                set clone $gate
                foreach name {CLK GCLK} {
                    [$clone findITerm $name] disconnect
                }
            } else {
                set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_t$region]
                [$clone findITerm ENA] connect $enable
                [$clone findITerm SE] connect $test
            }
            [$clone findITerm CLK] connect $tap
            [$clone findITerm GCLK] connect $root
            $clone setLocation $x [expr {$y - [[$gate getMaster] getHeight] / 2}]
            $clone setPlacementStatus PLACED
            set first 0
        }
        foreach iterm [dict get $regions $region] {
            $iterm disconnect
            $iterm connect $root
        }
        lappend ::ceq_local_roots [$root getName]
        utl::info FLW 921 [format "clock: %s in region %d, %d sinks" [$root getName] $region \
            [llength [dict get $regions $region]]]
    }
}
foreach domain [dict keys $gates] {
    odb::dbNet_destroy [$block findNet $domain]
}

# The tree builder builds the local trees and the s_axil_aclk tree only,
# and leaves the trunk as it is.
set axil_net [[$block findBTerm s_axil_aclk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [list {*}$::ceq_local_roots [$axil_net getName]]]
