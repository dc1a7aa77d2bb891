# Memories: two columns stacked as facing pairs, FIFO pair between them

source [file join [file dirname [info script]] geometry.tcl]

# Place one memory, lock it, and keep cells off its sides without pins. A
# memory in R0 has its pins on the bottom edge, in MX on the top edge.
proc place_bank {inst x y orientation halo core} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set sides [list \
        [list [expr {$x0 - $halo}] $y0 $x0 $y1] \
        [list $x1 $y0 [expr {$x1 + $halo}] $y1]]
    if {$orientation eq "R0"} {
        lappend sides [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    } else {
        lappend sides [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0]
    }
    foreach side $sides {
        lassign $side bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, $core_x0)}]
        set by0 [expr {max($by0, $core_y0)}]
        set bx1 [expr {min($bx1, $core_x1)}]
        set by1 [expr {min($by1, $core_y1)}]
        if {$bx1 > $bx0 && $by1 > $by0} { create_blockage -region [list $bx0 $by0 $bx1 $by1] -inst [$inst getName] }
    }
}

set core [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach {kind x} [list offset $west_x0 uniform $east_x0] {
    set banks [set ${kind}_banks]
    if {[llength $banks] != 4} { error "macros: expected 4 banks of [set ${kind}_master], found [llength $banks]" }
    set height [set ${kind}_height]
    set tops [list \
        $core_y1 \
        [expr {$core_y1 - $height - $channel}] \
        [expr {$core_y1 - 2 * $height - $channel - $back_gap}] \
        [expr {$core_y1 - 3 * $height - 2 * $channel - $back_gap}]]
    foreach bank $banks top $tops orientation {R0 MX R0 MX} {
        set y [expr {$core_y0 + floor(($top - $height - $core_y0) / $row_height) * $row_height}]
        place_bank $bank $x $y $orientation $halo $core
    }
}

if {[llength $fifo_banks] != 2} { error "macros: expected 2 banks of $fifo_master, found [llength $fifo_banks]" }
set tops [list $core_y1 [expr {$core_y1 - $fifo_height - $channel}]]
foreach bank $fifo_banks top $tops orientation {R0 MX} {
    set y [expr {$core_y0 + floor(($top - $fifo_height - $core_y0) / $row_height) * $row_height}]
    place_bank $bank $fifo_x0 $y $orientation $halo $core
}

foreach bank [concat $offset_banks $uniform_banks $fifo_banks] {
    set box [$bank getBBox]
    puts [format "macros: %-48s %-3s %9.2f %9.2f" [$bank getName] [$bank getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
