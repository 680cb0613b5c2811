set block [ord::get_db_block]

# sram clocks on the leaf that clocks the nearest flop of their read column
dict for {name original} $::ceq_sram_clocks {
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set wrapper [file dirname $name]
    set leaf [$block findNet $original]
    set nearest -1
    foreach inst [$block getInsts] {
        if {![string match $wrapper/rd_col* [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$clock ne "NULL" && ($nearest < 0 || $distance < $nearest)} {
            set nearest $distance
            set leaf $clock
        }
    }
    $pin connect $leaf
    utl::info FLW 912 "clock: $name on [$leaf getName]"
}

# port budgets against the built tree
# The constraints are read again now that the tree exists, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(CEQ_SDC)
estimate_parasitics -placement

# axi4-lite root delay
# The s_axil_aclk tree is far smaller than the clk tree, so buffers are added at
# its root until its mean arrival at SS, the middle of the divider's source
# latency included, reaches that of clk. Hold between the domains then sees at
# most half the divider's range.
set port [$block findBTerm s_axil_aclk]
set root [$port getNet]
set root_x [expr {[[$port getBBox] xMin] / 1000.0}]
set root_y [expr {[[$block getCoreArea] yMax] / 1000.0 - 2.0}]
set ::ceq_root_buffers 0
set target [mean_clock_arrival clk slow]
set start [mean_clock_arrival s_axil_aclk slow]
proc ceq_root_delay {net count x y} {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list $x $y] \
            -buffer_name axil_root_delay_[incr ::ceq_root_buffers]
    }
    estimate_parasitics -placement
}
ceq_root_delay [$root getName] 1 $root_x $root_y
set arrival [mean_clock_arrival s_axil_aclk slow]
set step [expr {max($arrival - $start, 1.0)}]
while {$target - $arrival > $step} {
    set count [expr {max(1, int(0.7 * ($target - $arrival) / $step))}]
    ceq_root_delay [$root getName] $count $root_x $root_y
    set arrival [mean_clock_arrival s_axil_aclk slow]
}
utl::info FLW 915 [format "clock: %d buffers at the s_axil_aclk root, mean arrival %.1f ps against %.1f ps for clk" \
    $::ceq_root_buffers $arrival $target]

repair_timing_helper
detailed_placement
check_placement -verbose
