# Spare cells for metal-only changes, in clusters over the standard-cell area

# A cluster holds what a late fix of this design most often needs: NAND,
# NOR and the inverting AND-OR for a missing term in a
# next state or an enable, XOR for a counter bit, a mux for a register
# field that must hold, inverters for a wrong polarity or constant, a
# buffer to drive across the cluster's reach, and one scan flop with reset
# for a missing state bit. Clusters in sparse tiles leave out the flop and
# the mux, which serve register logic and sit where it is dense.
set spare_full {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1
    sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1
}
set spare_light {
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_buf_2 1
}

# One cluster a tile of 140 um, so that every point of a tile is within
# 100 um of its cluster.
set spare_pitch 140.0
set spare_step 10.0
set tie_loads 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_height 3.78
set site_width 0.48

# Memory columns and the FIFO pair, with their channels and back gaps,
# are kept out as whole boxes grown by the halo and half a cluster.
set keep_out {}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [[$inst getMaster] getName]
    if {![dict exists $columns $key]} {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign [dict get $columns $key] x0 y0 x1 y1
        dict set columns $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
set margin [expr {round(25.0 * $dbu)}]
dict for {key box} $columns {
    lassign $box x0 y0 x1 y1
    lappend keep_out [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x y keep_out rows margin} {
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    set inside 0
    foreach box $rows {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 + $margin && $x <= $x1 - $margin && $y >= $y0 && $y <= $y1} { set inside 1; break }
    }
    return $inside
}

# cell area of the placed design by tile
set tiles_x [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set tiles_y [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set tile_dx [expr {double([$core dx]) / $tiles_x}]
set tile_dy [expr {double([$core dy]) / $tiles_y}]
set tile_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set i [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile_dx)}]
    set j [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_dy)}]
    dict incr tile_area "$i $j" [expr {[$master getWidth] * [$master getHeight]}]
}

# cluster site of each tile: the free point nearest the tile's centre
set sites {}
for {set j 0} {$j < $tiles_y} {incr j} {
    for {set i 0} {$i < $tiles_x} {incr i} {
        set centre_x [expr {[$core xMin] + ($i + 0.5) * $tile_dx}]
        set centre_y [expr {[$core yMin] + ($j + 0.5) * $tile_dy}]
        set best {}
        set reach [expr {int($spare_pitch / 2 / $spare_step)}]
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                set x [expr {$centre_x + $dx * $spare_step * $dbu}]
                set y [expr {$centre_y + $dy * $spare_step * $dbu}]
                if {![spare_free $x $y $keep_out $rows $margin]} continue
                set distance [expr {hypot($dx, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best eq ""} continue
        set density [expr {[dict exists $tile_area "$i $j"] ? [dict get $tile_area "$i $j"] / ($tile_dx * $tile_dy) : 0.0}]
        lappend sites [list $i $j [lindex $best 1] [lindex $best 2] $density]
    }
}

# Tiles at or above the median density get the full set.
set densities [lsort -real [lmap site $sites {lindex $site 4}]]
set median [lindex $densities [expr {[llength $densities] / 2}]]

set tielo [$db findMaster sg13g2_tielo]
set cluster 0
set spare_count 0
set spare_area 0.0
set tie_count 0
set kinds {}
foreach site $sites {
    lassign $site i j x y density
    set content [expr {$density >= $median ? $spare_full : $spare_light}]
    set prefix [format "spare_c%03d" $cluster]

    # cells side by side, three rows high, centred on the site
    set row [expr {int(floor(($y - [$core yMin]) / ($row_height * $dbu)))}]
    set row_y [expr {round([$core yMin] + $row * $row_height * $dbu)}]
    set cluster_width 0
    foreach {master_name count} $content {
        incr cluster_width [expr {$count * [[$db findMaster $master_name] getWidth]}]
    }
    set left_x [expr {$x - $cluster_width / 6}]
    set start_x [expr {round([$core xMin] + floor(($left_x - [$core xMin]) / ($site_width * $dbu)) * $site_width * $dbu)}]
    set cursor [dict create 0 $start_x 1 $start_x 2 $start_x]
    set inputs {}
    set held {}
    set level 0
    foreach {master_name count} $content {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set name [format "%s_%s_%d" $prefix [string range $master_name 7 end] $k]
            set inst [odb::dbInst_create $block $master $name]
            set place_y [expr {$row_y + $level * round($row_height * $dbu)}]
            $inst setOrient [expr {($row + $level) % 2 ? "MX" : "R0"}]
            $inst setLocation [dict get $cursor $level] $place_y
            $inst setPlacementStatus PLACED
            dict set cursor $level [expr {[dict get $cursor $level] + [$master getWidth]}]
            set level [expr {($level + 1) % 3}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            lappend held $inst
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            dict incr kinds $master_name
        }
    }

    # inputs tied low, eight to a tie cell
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set tie_name [format "%s_tielo_%d" $prefix [expr {$first / $tie_loads}]]
        set tie [odb::dbInst_create $block $tielo $tie_name]
        $tie setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $tie setLocation [dict get $cursor 0] $row_y
        $tie setPlacementStatus PLACED
        dict set cursor 0 [expr {[dict get $cursor 0] + [$tielo getWidth]}]
        set net [odb::dbNet_create $block ${tie_name}_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] { $iterm connect $net }
        lappend held $tie
        $net setDoNotTouch 1
        incr tie_count
    }

    # Repair and resizing leave the spares and their ties alone.
    foreach inst $held { $inst setDoNotTouch 1 }
    incr cluster
}
global_connect

# The spares stay on their sites, so that each cluster reaches its whole
# tile. The cells that they cover move to the nearest free sites, and every
# other placed cell stays where it is. Cluster boxes are looked up by tile.
set cluster_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $cluster_boxes $number]} {
        lassign [dict get $cluster_boxes $number] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set cluster_boxes $number $bounds
}
set boxes_by_tile {}
dict for {number bounds} $cluster_boxes {
    lassign $bounds x0 y0 x1 y1
    set i [expr {int((($x0 + $x1) / 2 - [$core xMin]) / $tile_dx)}]
    set j [expr {int((($y0 + $y1) / 2 - [$core yMin]) / $tile_dy)}]
    dict lappend boxes_by_tile "$i $j" $bounds
}
set held {}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set i [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile_dx)}]
    set j [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_dy)}]
    set covered 0
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key "[expr {$i + $di}] [expr {$j + $dj}]"
            if {![dict exists $boxes_by_tile $key]} continue
            foreach bounds [dict get $boxes_by_tile $key] {
                lassign $bounds x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set covered 1 }
            }
        }
    }
    if {$covered} {
        $inst setPlacementStatus PLACED
        incr moved
    } else {
        lappend held $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
foreach inst $held { $inst setPlacementStatus PLACED }
puts "spares: $moved cells moved aside from the clusters"
check_placement -verbose

puts [format "spares: %d clusters (median tile density %.3f), %d cells, %.0f um2, %d tie cells" \
    $cluster $median $spare_count $spare_area $tie_count]
dict for {master count} $kinds { puts "spares: $master $count" }
