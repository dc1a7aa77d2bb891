# Bands: a region for each unit, south to north in the order of the data flow

source [file join [file dirname [info script]] geometry.tcl]

proc microns {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# One group of cells kept inside one box during global placement. A
# fifth of each box stays outside, on its east and north sides, for the
# cells of no unit and the buffers that placement adds.
proc fence {name box members {share 0.8}} {
    if {![llength $members]} { return }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < 500.0} {
        set x1 [expr {$x0 + $share * ($x1 - $x0)}]
    } else {
        set y1 [expr {$y0 + max(3.78, floor($share * ($y1 - $y0) / 3.78) * 3.78)}]
    }
    odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
}

# cells under each unit path, and the wrapper cells of each memory
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set prefix ""
    set owner ""
    foreach part [lrange [split $name .] 0 end-1] {
        append prefix $part
        if {[dict exists $unit_of $prefix]} { set owner $prefix }
        append prefix .
        if {$prefix in $wrapper_paths} { set owner $prefix; break }
    }
    if {$owner ne ""} { dict lappend members $owner $inst }
}
# The registers that take a memory's DOUT belong in its pin channel,
# whichever unit holds them.
set channel_of {}
foreach {kind count} {offset 4 uniform 4 fifo 2} {
    set banks [set ${kind}_banks]
    for {set bank_index 0} {$bank_index < $count} {incr bank_index} {
        set bank [lindex $banks $bank_index]
        foreach iterm [$bank getITerms] {
            if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict set channel_of [$load getInst] ${kind}_channel_[expr {$bank_index / 2}]
                }
            }
        }
    }
}
proc cells_of {channel_of members paths} {
    set cells {}
    foreach path $paths {
        if {![dict exists $members $path]} continue
        foreach inst [dict get $members $path] {
            if {![dict exists $channel_of $inst]} { lappend cells $inst }
        }
    }
    return $cells
}
proc paths_of {unit_of module} {
    lsort -dictionary [dict keys [dict filter $unit_of value $module]]
}

# south band: slices in channel order under their pins, then gather and peak search
set slices [paths_of $unit_of evp_slice]
set column_width [expr {($core_x1 - $core_x0) / [llength $slices]}]
set channel_index 0
foreach path $slices {
    set x0 [expr {$core_x0 + $channel_index * $column_width}]
    fence slice_$channel_index [list $x0 [dict get $strip_y0 slices] [expr {$x0 + $column_width}] [dict get $strip_y1 slices]] \
        [cells_of $channel_of $members [list $path]]
    incr channel_index
}
foreach {strip module} {gather evp_gather peak evp_peak_search dispatch evp_dispatch arbiter evp_arbiter} {
    fence $strip [list $core_x0 [dict get $strip_y0 $strip] $core_x1 [dict get $strip_y1 $strip]] \
        [cells_of $channel_of $members [paths_of $unit_of $module]]
}

# middle band: engines side by side
set engines [paths_of $unit_of evp_engine]
set engine_width [expr {($core_x1 - $core_x0) / max(1, [llength $engines])}]
set engine_index 0
foreach path $engines {
    set x0 [expr {$core_x0 + $engine_index * $engine_width}]
    fence engine_$engine_index [list $x0 [dict get $strip_y0 engines] [expr {$x0 + $engine_width}] [dict get $strip_y1 engines]] \
        [cells_of $channel_of $members [list $path]]
    incr engine_index
}

# north band: correction between the columns, the AXI logic in its slots.
# The memory self-test takes a strip under the FIFO pair, at the middle of
# the BIST nets that run out to both columns, beside the FIFO's head
# register and above the table field multiplexer that it compares.
set test_y1 [expr {$fifo_y0 - $halo}]
set test_y0 [expr {$test_y1 - 8 * $row_height}]
fence correction [list [expr {$west_x1 + $halo}] $north_y0 [expr {$east_x0 - $halo}] $test_y0] \
    [cells_of $channel_of $members [paths_of $unit_of evp_correction]]
fence self_test [list $fifo_x0 $test_y0 $fifo_x1 $test_y1] [cells_of $channel_of $members [paths_of $unit_of evp_mbist]]
fence register_port [list $lite_x0 $fifo_y0 $lite_x1 $core_y1] [cells_of $channel_of $members [paths_of $unit_of evp_regs]]
fence event_stream [list $stream_x0 $fifo_y0 $stream_x1 $core_y1] [cells_of $channel_of $members [paths_of $unit_of evp_axis_out]]

# memory wrappers in the pin channel of their facing pair
foreach {kind count} {offset 4 uniform 4 fifo 2} {
    set banks [set ${kind}_banks]
    for {set pair 0} {2 * $pair < $count} {incr pair} {
        set upper [lindex $banks [expr {2 * $pair}]]
        set lower [lindex $banks [expr {2 * $pair + 1}]]
        set upper_box [$upper getBBox]
        set lower_box [$lower getBBox]
        set box [list [expr {[$upper_box xMin] / $dbu}] [expr {[$lower_box yMax] / $dbu}] \
                      [expr {[$upper_box xMax] / $dbu}] [expr {[$upper_box yMin] / $dbu}]]
        set paths {}
        foreach bank [list $upper $lower] {
            set name [string map {\\ ""} [$bank getName]]
            lappend paths [string range $name 0 [string last . $name]]
        }
        set registers [dict keys [dict filter $channel_of value ${kind}_channel_$pair]]
        fence ${kind}_channel_$pair $box [concat [cells_of $channel_of $members $paths] $registers]
    }
}

# band figures
set report [open $::env(REPORTS_DIR)/bands.txt w]
puts $report [format "%-10s %-16s %9s %9s %9s %12s %8s" strip unit y0_um y1_um height_um cell_area_um2 density]
foreach {band strip module} $strips {
    set y0 [dict get $strip_y0 $strip]
    set y1 [dict get $strip_y1 $strip]
    set area [area_of $unit_area $module]
    puts $report [format "%-10s %-16s %9.2f %9.2f %9.2f %12.0f %8.3f" $strip $module $y0 $y1 [expr {$y1 - $y0}] $area \
        [expr {$area / (($core_x1 - $core_x0) * ($y1 - $y0))}]]
}
puts $report [format "%-10s %-16s %9.2f %9.2f %9.2f" north memories $north_y0 $core_y1 [expr {$core_y1 - $north_y0}]]
puts $report ""
puts $report [format "%-16s %8s %12s" unit cells cell_area_um2]
foreach module [lsort [dict keys $unit_area]] {
    puts $report [format "%-16s %8d %12.0f" $module [dict get $unit_cells $module] [dict get $unit_area $module]]
}
close $report
puts "bands: south [format %.0f [expr {$middle_y0 - $core_y0}]] um, middle [format %.0f [expr {$middle_y1 - $middle_y0}]] um,\
      north [format %.0f [expr {$core_y1 - $north_y0}]] um"
