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

repair_timing_helper
detailed_placement
check_placement -verbose
