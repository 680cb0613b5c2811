source $::env(PROJECT)/flow/plan.tcl

# synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core outline
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
if {$core_height < $::env(CORE_MIN_HEIGHT)} {
    utl::warn FLW 901 [format "core height %.1f um raised to %.1f um for the macro stack" $core_height $::env(CORE_MIN_HEIGHT)]
    set core_height $::env(CORE_MIN_HEIGHT)
}
set row 0.27
set site 0.054
set core_height [expr {ceil($core_height / $row) * $row}]
set core_width [expr {round($core_height * $aspect / $site) * $site}]

# The margin is a multiple of both the row height and the M4 pitch, so that
# macros flush with the south edge have their pins on tracks.
set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
