# Outline: the frozen die, and the utilization of cells and macros in its core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Margins between die and core for the pins, whole sites across and whole
# rows up, so that the core keeps its place on the site grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "outline: the core $core_width x $core_height um is off the site grid"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
        cell_area_um2 $cell_area macro_area_um2 $macro_area utilization $utilization \
        core_area_um2 [expr {$core_width * $core_height}] die_width_um $die_width die_height_um $die_height \
        core_width_um $core_width core_height_um $core_height] {
    puts $report [format "%-16s %.2f" $label $value]
    puts [format "outline: %-16s %.2f" $label $value]
}
close $report
