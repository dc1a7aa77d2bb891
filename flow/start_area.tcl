# Starting utilization: the netlist after the scan swap, the shared tie
# cells and the removal of synthesis's buffers, before any placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(REPORTS_DIR)/start.txt w]
foreach {label value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area core_area_um2 $core_area \
        utilization [expr {($cell_area + $macro_area) / $core_area}]] {
    puts $report [format "%-16s %.4f" $label $value]
    puts [format "start: %-16s %.4f" $label $value]
}
close $report
