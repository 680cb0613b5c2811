# sram clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of their read columns, so their clock pins are cut off here and joined
# to the register tree once it is built.
set ::ceq_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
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
