# Floorplan geometry shared by the pin, macro and band scripts (microns)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set site_width 0.48
set row_height 3.78

# memories by master
set offset_master  RM_IHPSG13_1P_256x48_c2_bm_bist
set uniform_master RM_IHPSG13_1P_256x64_c2_bm_bist
set fifo_master    RM_IHPSG13_2P_256x32_c2_bm_bist
foreach kind {offset uniform fifo} {
    set master [[ord::get_db] findMaster [set ${kind}_master]]
    set ${kind}_width [expr {[$master getWidth] / $dbu}]
    set ${kind}_height [expr {[$master getHeight] / $dbu}]
    set ${kind}_banks {}
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach kind {offset uniform fifo} {
        if {$name eq [set ${kind}_master]} { lappend ${kind}_banks $inst }
    }
}
foreach kind {offset uniform fifo} {
    set ${kind}_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [set ${kind}_banks]]
}

# Facing macros share a pin channel that holds their DOUT registers. Back
# to back they keep a gap for the grid, and every side without pins keeps
# a placement halo. The channel is 22 rows high because DOUT, DIN and the
# address of both banks leave it along its length, and at 16 rows global
# routing ran short by up to 8 tracks a gcell there.
set channel 83.16
set back_gap 22.68
set halo 10.08

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# north band: memory columns at the west and east edges, FIFO pair centred between them
set west_x0 $core_x0
set west_x1 [expr {$west_x0 + $offset_width}]
set east_x1 $core_x1
set east_x0 [expr {$east_x1 - $uniform_width}]
set fifo_x0 [snap [expr {($west_x1 + $east_x0 - $fifo_width) / 2.0}] $site_width]
set fifo_x1 [expr {$fifo_x0 + $fifo_width}]
set column_height [expr {4 * max($offset_height, $uniform_height) + 2 * $channel + $back_gap}]
set north_y0 [expr {$core_y1 - ceil(($column_height + $halo) / $row_height + 1) * $row_height}]
set fifo_y0 [expr {$core_y1 - 2 * $fifo_height - $channel}]

# register port and event stream slots beside the FIFO pair
set lite_x0 [expr {$west_x1 + $halo}]
set lite_x1 [expr {$fifo_x0 - $halo}]
set stream_x0 [expr {$fifo_x1 + $halo}]
set stream_x1 [expr {$east_x0 - $halo}]

# Cell area by unit, from the instance paths of the synthesized units.
# Cells of a memory wrapper go to its pin channel and count for no band.
set unit_of {}
set units_file [open $::env(UNIT_MAP)]
gets $units_file
while {[gets $units_file line] >= 0} {
    lassign [split $line \t] path module
    dict set unit_of $path $module
}
close $units_file
set wrapper_paths {}
foreach inst [concat $offset_banks $uniform_banks $fifo_banks] {
    set name [string map {\\ ""} [$inst getName]]
    lappend wrapper_paths [string range $name 0 [string last . $name]]
}
set unit_area {}
set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set module top
    set prefix ""
    foreach part [lrange [split $name .] 0 end-1] {
        append prefix $part
        if {[dict exists $unit_of $prefix]} { set module [dict get $unit_of $prefix] }
        append prefix .
        if {$prefix in $wrapper_paths} { set module wrapper; break }
    }
    dict incr unit_cells $module
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $unit_area $module]} { dict set unit_area $module 0.0 }
    dict set unit_area $module [expr {[dict get $unit_area $module] + $area}]
}

proc area_of {unit_area module} {
    if {[dict exists $unit_area $module]} { return [dict get $unit_area $module] }
    return 0.0
}

# Strips from south to north. Each takes its share of the height below the
# memories in proportion to its cell area, so the south and middle bands
# fill alike.
set strips {
    south  slices     evp_slice
    south  gather     evp_gather
    south  peak       evp_peak_search
    middle dispatch   evp_dispatch
    middle engines    evp_engine
    middle arbiter    evp_arbiter
}
set free_height [expr {$north_y0 - $core_y0}]
set least_height [expr {6 * $row_height}]
set share_total 0.0
foreach {band strip module} $strips {
    dict set strip_area $strip [area_of $unit_area $module]
    set share_total [expr {$share_total + [dict get $strip_area $strip]}]
}
# strips under the least height take it, the others share the rest by area
set fixed {}
while 1 {
    set spare [expr {$free_height - [llength [dict keys $fixed]] * $least_height}]
    set shared_area 0.0
    dict for {strip area} $strip_area {
        if {![dict exists $fixed $strip]} { set shared_area [expr {$shared_area + $area}] }
    }
    set changed 0
    dict for {strip area} $strip_area {
        if {![dict exists $fixed $strip] && $spare * $area / $shared_area < $least_height} {
            dict set fixed $strip 1
            set changed 1
        }
    }
    if {!$changed} break
}
set strip_y0 {}
set strip_y1 {}
set y $core_y0
set top $core_y0
foreach {band strip module} $strips {
    dict set strip_y0 $strip [snap $y $row_height]
    if {[dict exists $fixed $strip]} {
        set y [expr {$y + $least_height}]
    } else {
        set y [expr {$y + $spare * [dict get $strip_area $strip] / $shared_area}]
    }
    dict set strip_y1 $strip [snap $y $row_height]
}
dict set strip_y1 arbiter $north_y0
set middle_y0 [dict get $strip_y0 dispatch]
set middle_y1 $north_y0
