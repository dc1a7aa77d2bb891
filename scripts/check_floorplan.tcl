# Floorplan and scan targets on a placed layout; exits 1 on any miss
# Environment: LEFS (technology first), DEF, and optionally FLOW_DIR (flow
# settings) and SPARES_DEF (a later layout that holds the spare cells)

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
proc verdict {ok name detail} {
    upvar misses misses
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr misses }
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline, 3:2
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - 1.5) <= 0.01}] outline [format "%.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]

# utilization of cells and macros over the core, 62% at the start
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_tie_area 0.0
set macros {}
set flops {}
set plain_flops 0
set spare_kinds {}
set spare_ties 0
set clusters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[string match sg13g2_tie* $name]} {
            set spare_tie_area [expr {$spare_tie_area + $area}]
            incr spare_ties
        } else {
            set spare_area [expr {$spare_area + $area}]
            dict incr spare_kinds $name
        }
        continue
    }
    if {[regexp {^sg13g2_sdf} $name]} { lappend flops $inst }
    if {[regexp {^sg13g2_df} $name]} { incr plain_flops }
}
# Spares go in after the clock tree, so a placed layout takes them from
# the layout of SPARES_DEF, read as text: its COMPONENTS lines that name a
# spare, with the masters' sizes from the LEFs.
if {[info exists ::env(SPARES_DEF)]} {
    if {[dict size $clusters] > 0} { error "check_floorplan: $::env(DEF) holds spares already" }
    set spare_file [open $::env(SPARES_DEF)]
    while {[gets $spare_file line] >= 0} {
        if {![regexp {^\s*- (spare_(c\d+)_\S*) (\S+) .*\( (-?\d+) (-?\d+) \)} $line -> name cluster name_master x y]} continue
        set master [[ord::get_db] findMaster $name_master]
        if {$master eq "NULL"} { error "check_floorplan: $name of $::env(SPARES_DEF) has no LEF master $name_master" }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        dict lappend clusters $cluster [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
        if {[string match sg13g2_tie* $name_master]} {
            set spare_tie_area [expr {$spare_tie_area + $area}]
            incr spare_ties
        } else {
            set spare_area [expr {$spare_area + $area}]
            dict incr spare_kinds $name_master
        }
    }
    close $spare_file
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization >= 0.58 && $utilization <= 0.70}] utilization [format "%.1f %% of the core with the spares (58 to 70 %% after placement)" [expr {100 * $utilization}]]
puts [format "%-4s %-22s %.1f %% of the core" INFO "netlist utilization" \
    [expr {100 * ($cell_area - $spare_area - $spare_tie_area + $macro_area) / $core_area}]]

# Spares: about 1 % of the cells' area, in clusters that reach every point
# of the standard-cell area outside the memory columns within 100 um
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
verdict [expr {[dict size $clusters] > 0 && $spare_area >= 0.005 * $cell_area && $spare_area <= 0.02 * $cell_area}] spares \
    [format "%d cells, %.0f um2 (%.2f %% of the cells' area) in %d clusters, with %d tie cells of %.0f um2" \
        $spare_count $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0.0}] [dict size $clusters] \
        $spare_ties $spare_tie_area]
dict for {kind count} $spare_kinds { puts [format "%-4s %-22s %s %d" INFO "spare kind" $kind $count] }

# The outline was sized for 62 % at the start, after the scan swap, and is
# frozen. A start above it passes only as a row of the pending list.
if {![info exists ::env(START)] || ![file exists $::env(START)]} {
    verdict 0 "start utilization" "no starting report"
} else {
    set start {}
    foreach line [split [read [open $::env(START)]] "\n"] {
        if {[llength $line] == 2} { dict set start {*}$line }
    }
    if {![dict exists $start utilization] || ![dict exists $start cell_area_um2]} {
        verdict 0 "start utilization" "$::env(START) gives no utilization"
    } else {
        set share [expr {100 * [dict get $start utilization]}]
        set detail [format "%.2f %% of the core, %.0f um2 of cells (at most 62 %%)" $share [dict get $start cell_area_um2]]
        set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
        set reason ""
        if {[file exists $pending_file]} {
            foreach line [split [read [open $pending_file]] "\n"] {
                if {[regexp {^start_utilization\s+(.+)$} $line -> reason]} break
            }
        }
        if {[dict get $start utilization] <= 0.62} {
            verdict 1 "start utilization" $detail
        } elseif {$reason ne ""} {
            puts [format "%-4s %-22s %s" OPEN "start utilization" "$detail (pending: $reason)"]
        } else {
            verdict 0 "start utilization" $detail
        }
    }
}

# memories: columns, facing pairs, FIFO pair between the columns
set columns {
    RM_IHPSG13_1P_256x48_c2_bm_bist west 4
    RM_IHPSG13_1P_256x64_c2_bm_bist east 4
    RM_IHPSG13_2P_256x32_c2_bm_bist centre 2
}
set west_edge {}
set east_edge {}
foreach {master side count} $columns {
    set banks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
        [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]]
    verdict [expr {[llength $banks] == $count}] "macro count" "$master: [llength $banks] of $count"
    set orientations [lmap bank $banks {$bank getOrient}]
    set expected [lrange {R0 MX R0 MX} 0 [expr {$count - 1}]]
    verdict [expr {$orientations eq $expected}] "macro orientation" "$master, north to south: $orientations (want $expected)"
    set xs [lsort -unique [lmap bank $banks {[$bank getBBox] xMin}]]
    verdict [expr {[llength $xs] == 1}] "macro column" "$master: [llength $xs] column(s)"
    set box [[lindex $banks 0] getBBox]
    switch $side {
        west   { set ok [expr {[$box xMin] == [$core xMin]}]; set west_edge [$box xMax] }
        east   { set ok [expr {[$box xMax] == [$core xMax]}]; set east_edge [$box xMin] }
        centre {
            set gap_west [expr {[$box xMin] - $west_edge}]
            set gap_east [expr {$east_edge - [$box xMax]}]
            set ok [expr {$west_edge ne "" && abs($gap_west - $gap_east) <= 2 * $dbu}]
        }
    }
    verdict $ok "macro side" "$master on the $side side"
    verdict [expr {[$core yMax] - [$box yMax] <= 4 * $dbu}] "macro north" "$master: top bank [format %.2f [um [expr {[$core yMax] - [$box yMax]}]]] um below the core's top"
}

# keep-outs: no cell within 10 um of a memory side without pins
set halo [expr {10.0 * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        if {[$macro getOrient] eq "R0"} {
            set y0 [$box yMin]
            set y1 [expr {[$box yMax] + $halo}]
        } else {
            set y0 [expr {[$box yMin] - $halo}]
            set y1 [$box yMax]
        }
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
    }
}
verdict [expr {$intruders == 0}] keep-out "$intruders cells within 10 um of a memory's sides without pins"

# reach of the spare clusters, sampled every 10 um along every third row
# outside the memory columns, whose channels hold no spares
set bucket [expr {100.0 * $dbu}]
set buckets {}
dict for {cluster points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / ([llength $points] / 2)}]
    set y [expr {$sum_y / ([llength $points] / 2)}]
    dict lappend buckets "[expr {int($x / $bucket)}] [expr {int($y / $bucket)}]" [list $x $y]
}
set columns {}
foreach macro $macros {
    set box [$macro getBBox]
    set key [[$macro getMaster] getName]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set columns $key $edges
}
set samples 0
set beyond 0
set worst 0.0
set step [expr {round(10.0 * $dbu)}]
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 3} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set inside 0
        dict for {key edges} $columns {
            lassign $edges x0 y0 x1 y1
            if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} { set inside 1; break }
        }
        if {$inside} continue
        incr samples
        set nearest 1e12
        set bx [expr {int($x / $bucket)}]
        set by [expr {int($y / $bucket)}]
        for {set i [expr {$bx - 2}]} {$i <= $bx + 2} {incr i} {
            for {set j [expr {$by - 2}]} {$j <= $by + 2} {incr j} {
                if {![dict exists $buckets "$i $j"]} continue
                foreach centre [dict get $buckets "$i $j"] {
                    lassign $centre cx cy
                    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
                }
            }
        }
        set worst [expr {max($worst, $nearest)}]
        if {$nearest > 100.0 * $dbu} { incr beyond }
    }
}
verdict [expr {$samples > 0 && $beyond == 0}] "spare reach" \
    [format "%d of %d points of the standard-cell area beyond 100 um of a cluster, farthest %.0f um" \
        $beyond $samples [expr {min($worst, 1e9) / $dbu}]]

# pins by edge
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] { return [$bpin getBBox] }
    return NULL
}
set wrong {}
set layers {}
set adc_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq "NULL"} { lappend wrong "$name unplaced"; continue }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { dict set layers [[$shape getTechLayer] getName] 1 }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : \
                    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {[string match adc_* $name]} {
        set want south
        if {[regexp {adc_data\[(\d+)\]} $name -> bit]} { dict set adc_x $bit $centre_x }
    } elseif {[string match s_axil_* $name]} {
        set want north
        if {$centre_x >= ([$die xMin] + [$die xMax]) / 2} { lappend wrong "$name east of centre" }
    } elseif {[string match m_axis_* $name]} {
        set want north
        if {$centre_x <= ([$die xMin] + [$die xMax]) / 2} { lappend wrong "$name west of centre" }
    } else {
        set want west
    }
    if {$edge ne $want} { lappend wrong "$name on $edge, not $want" }
}
# channel c sits under slice column c, channels in order west to east
set column [expr {double([$core dx]) / 64}]
for {set bit 0} {$bit < 768} {incr bit} {
    if {![dict exists $adc_x $bit]} { lappend wrong "adc_data\[$bit\] missing"; continue }
    set channel [expr {int(([dict get $adc_x $bit] - [$core xMin]) / $column)}]
    if {$channel != $bit / 12} { lappend wrong "adc_data\[$bit\] under column $channel" }
}
verdict [expr {![llength $wrong]}] "pin sides" "[llength $wrong] misplaced [lrange $wrong 0 4]"

# routing layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set high [lsearch -all -inline -regexp [dict keys $layers] {^Top}]
verdict [expr {![llength $high]}] "pin layers" "signal pins on [lsort [dict keys $layers]]"
set supply_layers {}
set topmetal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] { dict set supply_layers [[$shape getTechLayer] getName] 1 }
            }
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins" "on [dict keys $supply_layers]"
verdict [expr {$topmetal2 == 0}] "TopMetal2 free" "$topmetal2 supply shapes on TopMetal2"
if {[info exists ::env(FLOW_DIR)]} {
    set settings [read [open $::env(FLOW_DIR)/config.mk]]
    set top_layer [expr {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> layer] ? $layer : "unset"}]
    verdict [expr {$top_layer eq "Metal5"}] "routing layers" "the flow routes signals up to $top_layer"
}

# scan: every flop a scan flop, eight chains balanced within one flop
verdict [expr {$plain_flops == 0 && [llength $flops] > 0}] "scan flops" "[llength $flops] scan flops, $plain_flops plain"
proc driver_inst {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}
proc clock_root {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [driver_inst $net]
        if {$inst eq "NULL"} { return "" }
        set pin [expr {[regexp {slgcp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}
# The next scan element behind a net, through buffers, delay cells and the
# AND with scan_en that holds each scan_out in functional operation: a scan
# flop's SCD, a lockup latch's D, or a scan_out port.
proc next_element {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} { return [list flop $inst] }
            if {$pin eq "D" && [string match sg13g2_dllrq* $master]} { return [list latch $inst] }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} { lappend queue [[$inst findITerm X] getNet] }
            if {$pin eq "A" && [regexp {^sg13g2_and2} $master] && [string match scan_out_*_hold [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        lappend lengths 0
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clock ""
    set last ""
    set last_flop ""
    set end ""
    while {$length <= [llength $flops]} {
        lassign [next_element $net] kind object
        if {$kind eq "" || $kind eq "port"} { set end $object; break }
        if {$kind eq "flop"} {
            set here [clock_root [[$object findITerm CLK] getNet]]
            if {$clock ne "" && $here ne $clock && $last ne "latch"} { lappend chain_faults "chain $chain changes clock without a lockup latch" }
            set clock $here
            set last flop
            set last_flop $object
            incr length
        } else {
            set last latch
        }
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end', not scan_out\[$chain\]" }
    if {$last_flop ne "" && [clock_root [[$last_flop findITerm D] getNet]] in {core_rst_n fabric_rst_n}} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
verdict [expr {$longest - $shortest <= 1 && $stitched == [llength $flops]}] "scan chains" "lengths $lengths, $stitched of [llength $flops] flops"
verdict [expr {![llength $chain_faults]}] "chain order" "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
