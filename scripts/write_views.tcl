# LEF abstract, netlist and parasitics of the finished layout

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# enough decimals for one database unit (3 for 1000 per micron)
set digits [string length [expr {$dbu - 1}]]

# Pieces of a rectangle that no hole covers, cut into vertical slabs and
# joined again where neighbouring slabs leave the same span open.
proc open_rectangles {area holes} {
    lassign $area x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        lassign $hole left bottom right top
        lappend edges [expr {max($x0, $left)}] [expr {min($x1, $right)}]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    set growing {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covers {}
        foreach hole $holes {
            lassign $hole hole_left bottom hole_right top
            if {$hole_left <= $left && $hole_right >= $right} { lappend covers [list $bottom $top] }
        }
        set spans {}
        set y $y0
        foreach cover [lsort -integer -index 0 $covers] {
            lassign $cover bottom top
            if {$bottom > $y} { lappend spans [list $y [expr {min($bottom, $y1)}]] }
            set y [expr {max($y, $top)}]
        }
        if {$y < $y1} { lappend spans [list $y $y1] }
        set next {}
        foreach span $spans {
            if {[dict exists $growing $span]} {
                dict set next $span [dict get $growing $span]
            } else {
                dict set next $span $left
            }
        }
        dict for {span start} $growing {
            if {![dict exists $next $span]} {
                lappend rectangles [list $start [lindex $span 0] $left [lindex $span 1]]
            }
        }
        set growing $next
    }
    dict for {span start} $growing {
        lappend rectangles [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
    return $rectangles
}

# abstract
# write_abstract_lef closes every layer in use over the whole die, the
# supply pins' TopMetal1 included, which would leave the top no way onto
# any pin. We keep its pins and write the obstructions again: Metal1 to
# Metal5 closed but for each pin and its spacing, nothing above.
set raw_lef $::env(RAW_LEF)
write_abstract_lef -bloat_occupied_layers $raw_lef
set raw [open $raw_lef]
set text [read $raw]
close $raw
set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0} { error "write_views: no OBS section in $raw_lef" }

set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lef [open $::env(LEF) w]
puts $lef [string range $text 0 $obstruction_start]
puts $lef "  OBS"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set spacing [$layer getSpacing]
    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $name} continue
                lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    puts $lef "    LAYER $name ;"
    foreach rectangle [open_rectangles $area $holes] {
        set microns [lmap value $rectangle { format %.${digits}f [expr {double($value) / $dbu}] }]
        puts $lef "      RECT [join $microns] ;"
    }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef "END LIBRARY"
close $lef

# Netlist without the fillers. The antenna diodes stay, because the
# parasitics load their pins.
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
    }
}
write_verilog -remove_cells $fillers $::env(NETLIST)

# parasitics at each corner
foreach {corner rules} $::env(RC_RULES) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef [file join $::env(SPEF_DIR) evp_$corner.spef]
}
