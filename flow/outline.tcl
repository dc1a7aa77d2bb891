# Outline: a 3:2 die at the target utilization of cells and macros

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
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]

# Margins between die and core for the pins, whole sites across and whole
# rows up, so that the core keeps its place on the site grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# die height h with width r h and (r h - 2 mx)(h - 2 my) = core area
set ratio $::env(ASPECT_RATIO)
set b [expr {-(2.0 * $margin_x + 2.0 * $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {ceil(($ratio * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
        cell_area_um2 $cell_area macro_area_um2 $macro_area utilization $::env(UTILIZATION) \
        core_area_um2 [expr {$core_width * $core_height}] die_width_um $die_width die_height_um $die_height \
        core_width_um $core_width core_height_um $core_height] {
    puts $report [format "%-16s %.2f" $label $value]
    puts [format "outline: %-16s %.2f" $label $value]
}
close $report
