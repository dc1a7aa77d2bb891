# Utilization of each band of the floorplan in a placed layout
# Environment: LEFS (technology first), DEF, BANDS (the floorplan's band figures)

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# strips from the floorplan report: name, unit, y0, y1
set strips {}
set bands [open $::env(BANDS)]
gets $bands
while {[gets $bands line] >= 0 && [string trim $line] ne ""} {
    lassign $line strip unit y0 y1
    lappend strips [list $strip $unit [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
close $bands
if {![llength $strips]} { error "band_utilization: no bands in $::env(BANDS)" }

# row area and placed cell area by strip, cells by their centre
foreach entry $strips { dict set rows [lindex $entry 0] 0.0; dict set cells [lindex $entry 0] 0.0 }
proc strip_of {strips y} {
    foreach entry $strips {
        lassign $entry strip unit y0 y1
        if {$y >= $y0 && $y < $y1} { return $strip }
    }
    return ""
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set strip [strip_of $strips [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$strip ne ""} { dict set rows $strip [expr {[dict get $rows $strip] + double([$box dx]) * [$box dy]}] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set strip [strip_of $strips [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$strip ne ""} { dict set cells $strip [expr {[dict get $cells $strip] + double([$box dx]) * [$box dy]}] }
}

puts [format "%-10s %-16s %9s %9s %12s %12s %8s" band unit y0_um y1_um rows_um2 cells_um2 percent]
foreach entry $strips {
    lassign $entry strip unit y0 y1
    set row_area [expr {[dict get $rows $strip] / $dbu / $dbu}]
    set cell_area [expr {[dict get $cells $strip] / $dbu / $dbu}]
    puts [format "%-10s %-16s %9.1f %9.1f %12.0f %12.0f %8.1f" $strip $unit [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] \
        $row_area $cell_area [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}
