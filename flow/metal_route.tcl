# Metal-only ECO: the changed nets routed around the held wiring of all others
# Environment: LEFS, DEF (the patched design, changed nets without wire),
# CHANGED_NETS (net names as the DEF spells them, one a line), FLOW_DIR,
# ROUTE_ARGS (further options of the detailed router), SCRATCH_DEF,
# MARKERS (the router's report), REPORT

# A design already loaded (by flow/spare_access.tcl) is routed as it is.
if {[ord::get_db_block] eq "NULL"} {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DEF)
}
set block [ord::get_db_block]

# Tracks come with the DEF. Layers and capacities as in the flow's route.
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route_pre.tcl

# changed nets
set changed {}
set list_file [open $::env(CHANGED_NETS)]
while {[gets $list_file line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_route: changed net $name is not in the design" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { error "metal_route: changed net $name is a supply or special net" }
    dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} { error "metal_route: no changed nets listed" }

set cleared 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}

# Every other signal net becomes special, with each wire segment, patch and
# via as a special wire of the same layer and box. The router takes these
# as fixed shapes, whereas it may move regular wire to make way.
# Special wire carries no non-default rule, and new wire then came closer to
# the clock trunks than their rule allows. Each trunk shape outside its
# tapers therefore gets a second box of the same net, grown by the
# difference between the rule's spacing and the default.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_boxes 0
set trunk_boxes 0
set cells [llength [$block getInsts]]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_boxes
        }

        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                set tapered [expr {[odb::dbWirePath_rule_get $path] eq "NULL"}]
                while {[$paths getNextShape $path_shape]} {
                    if {$tapered} continue
                    set piece [odb::dbWirePathShape_shape_get $path_shape]
                    set pieces {}
                    if {[$piece isVia]} {
                        set via [$piece getTechVia]
                        if {$via eq "NULL"} { set via [$piece getVia] }
                        lassign [$piece getViaXY] x y
                        foreach box [$via getBoxes] {
                            lappend pieces [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    } else {
                        set box [$piece getBox]
                        lappend pieces [list [$piece getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    foreach item $pieces {
                        lassign $item layer x1 y1 x2 y2
                        if {[$layer getType] ne "ROUTING"} continue
                        set layer_rule [$rule getLayerRule $layer]
                        if {$layer_rule eq "NULL"} continue
                        set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                        if {$grow <= 0} continue
                        odb::dbSBox_create $swire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
                            [expr {$x2 + $grow}] [expr {$y2 + $grow}] NONE
                        incr trunk_boxes
                    }
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_route: [dict size $changed] changed nets ($cleared had wire), $held nets held with $held_boxes shapes and $trunk_boxes around clock trunks"

# route
set route_args [expr {[info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : ""}]

# For flow/spare_access.tcl: the router stops at the first pins it cannot
# reach and names at most 20, so each round takes the named spares off
# their nets and routes again, until nothing stops it.
if {[info exists ::spare_access_check]} {
    set ::spare_access_shut {}
    for {set round 1} {$round <= 40} {incr round} {
        global_route -verbose
        utl::teeStringBegin
        set failed [catch {detailed_route -or_seed 1 -verbose 0 {*}$route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        set named {}
        foreach {match name} [regexp -all -inline {No access point for (spare_[^/ ]+)/} $text] { dict set named $name 1 }
        if {[dict size $named] == 0} { error "metal_route: the router stopped with no spare named: $message" }
        foreach name [dict keys $named] {
            dict set ::spare_access_shut $name 1
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
            }
        }
        puts "spare_access: round $round, [dict size $named] spares named, [dict size $::spare_access_shut] in all"
    }
    if {$failed} { error "metal_route: the router still stops after $round rounds" }
    return
}

global_route -congestion_report_file [file rootname $::env(MARKERS)]_congestion.rpt -verbose
detailed_route -output_drc $::env(MARKERS) -or_seed 1 -verbose 1 {*}$route_args

# cells and held wiring as they were
if {[llength [$block getInsts]] != $cells} { error "metal_route: the cell count changed from $cells to [llength [$block getInsts]]" }
set boxes_after 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    if {![$net isSpecial] || [$net getWire] ne "NULL"} { error "metal_route: held net [$net getName] was routed" }
    foreach swire [$net getSWires] { incr boxes_after [llength [$swire getWires]] }
}
if {$boxes_after != $held_boxes + $trunk_boxes} {
    error "metal_route: held shapes went from [expr {$held_boxes + $trunk_boxes}] to $boxes_after"
}
set unrouted {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { error "metal_route: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]" }

# The trunk boxes lie closer than the default spacing to some neighbours,
# which the router reports among held shapes alone and cannot mend. Only a
# marker that names a changed net counts against the route.
if {![file exists $::env(MARKERS)]} { error "metal_route: the router wrote no report" }
set on_changed 0
set among_held 0
set markers [open $::env(MARKERS)]
while {[gets $markers line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set hit 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $changed $name]} { set hit 1 }
    }
    if {$hit} { incr on_changed } else { incr among_held }
}
close $markers

set report [open $::env(REPORT) w]
puts $report "changed_nets [dict size $changed]"
puts $report "held_nets $held"
puts $report "held_shapes $held_boxes"
puts $report "trunk_boxes $trunk_boxes"
puts $report "markers_on_changed_nets $on_changed"
puts $report "markers_among_held_shapes $among_held"
close $report
puts "metal_route: router markers on changed nets $on_changed, among held shapes alone $among_held"
if {$on_changed > 0} { error "metal_route: $on_changed router markers on changed nets, see $::env(MARKERS)" }

# Only the changed nets are taken from this DEF. The held shapes are
# dropped first, since a patch of odd width in both directions cannot be
# written as special wire (ODB-0465).
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net isSpecial]} { $net destroySWires }
}
write_def $::env(SCRATCH_DEF)
