# Cell count, utilization and threshold mix of the current block
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set cells      0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        incr by_vt($vt)
    }
}
set summary [format "cells %d  cell_area_um2 %.1f  utilization_pct %.1f  rvt %d  lvt %d  slvt %d (%.1f%%)" \
    $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    $by_vt(R) $by_vt(L) $by_vt(SL) [expr {100.0 * $by_vt(SL) / $cells}]]
puts $summary
if {[info exists report]} {
    set handle [open $report a]
    puts $handle $summary
    close $handle
}
