# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lane_count 4
set asynchronous_inputs {core_rst_n fabric_rst_n}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The port at the root of a net, through buffers, inverters and clock gates.
proc root_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_slgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst neighbour} {
    set location [$neighbour getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

# flops by clock, each with its place
set flops {}
set raw_reset {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} continue
    set clock [root_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk fabric_clk}} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $x $y]
    # A flop that samples an asynchronous pin is a synchronizer's first stage.
    if {[root_port [[$inst findITerm D] getNet]] in $asynchronous_inputs} { dict set raw_reset $inst 1 }
}
set total [llength $flops]
if {$total < $chain_count} { error "scan_stitch: only $total scan flops" }

# A synchronizer's first stage must feed its second stage alone, so it
# joins its chain right ahead of that stage rather than by its place. Else
# a chain may pass from it through a lockup latch to the other clock.
set ahead_of {}
dict for {first unused} $raw_reset {
    set second ""
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
            && [regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
            set second $inst
        }
    }
    if {$second eq ""} { error "scan_stitch: [$first getName] drives no second stage" }
    dict set ahead_of $second $first
}
set kept {}
foreach entry $flops {
    if {![dict exists $raw_reset [lindex $entry 0]]} { lappend kept $entry }
}
set flops $kept
set placed_total [llength $flops]

# Each chain takes a stripe of equal count by height and runs it in four
# lanes, east and back twice, so that it ends on the west edge where its
# pins are. Core flops come first and fabric flops last, so that a chain
# changes clock at most once.
set flops [lsort -real -index 3 $flops]
set tiehi [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set scan_en_net [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # a second stage counts for two, as its first stage joins it
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set stripe {}
    set count 0
    while {$position < $placed_total} {
        set entry [lindex $flops $position]
        set weight [expr {[dict exists $ahead_of [lindex $entry 0]] ? 2 : 1}]
        if {$chain < $chain_count - 1 && $count + $weight > $length} break
        lappend stripe $entry
        incr count $weight
        incr position
    }

    set order {}
    foreach clock {core_clk fabric_clk} {
        set members [lsearch -all -inline -index 1 $stripe $clock]
        set lane_length [expr {int(ceil([llength $members] / double($lane_count)))}]
        for {set lane 0} {$lane < $lane_count} {incr lane} {
            set lane_members [lrange $members [expr {$lane * $lane_length}] [expr {($lane + 1) * $lane_length - 1}]]
            if {$lane % 2 == 0} {
                lappend order {*}[lsort -real -index 2 $lane_members]
            } else {
                lappend order {*}[lsort -real -decreasing -index 2 $lane_members]
            }
        }
    }
    set order [concat {*}[lmap entry $order {
        set inst [lindex $entry 0]
        if {[dict exists $ahead_of $inst]} {
            set first [dict get $ahead_of $inst]
            list [list $first [lindex $entry 1] {*}[$first getLocation]] $entry
        } else {
            list $entry
        }
    }]]

    # no chain ends on a synchronizer stage
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![dict exists $raw_reset [lindex $order end 0]]} break
        set order [linsert [lrange $order 0 end-1] [expr {[llength $order] - 2}] [lindex $order end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous_net
    }
    set previous ""
    set lockups 0
    foreach entry $order {
        lassign $entry inst clock
        if {$previous ne "" && [lindex $previous 1] ne $clock} {
            # latch open while the launching clock is low, half a cycle of hold
            set source [lindex $previous 0]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
            set tie [odb::dbInst_create $block $tiehi "scan_lockup_${chain}_${lockups}_tie"]
            set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $previous_net
            place_beside $latch $source
            place_beside $tie $source
            incr lockups
        }
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous_net
        set previous_net [output_net $inst Q]
        set previous $entry
    }

    # Chain end to scan_out through an AND with scan_en, in place of the tie
    # that held it low, so that the port stays still in functional operation.
    # A buffer stands between the AND and the port, as at every other
    # output, and repair leaves both as they are.
    set hold [odb::dbInst_create $block $and_master "scan_out_${chain}_hold"]
    [$hold findITerm A] connect $previous_net
    [$hold findITerm B] connect $scan_en_net
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
        [$buffer findITerm X] connect $port_net
    }
    [$buffer findITerm A] connect [output_net $hold X]
    place_beside $hold [lindex $previous 0]
    place_beside $buffer [lindex $previous 0]
    $hold setDoNotTouch 1
    $buffer setDoNotTouch 1

    puts $report [format "chain %d  flops %5d  lockups %d  first %s  last %s" $chain [llength $order] $lockups \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# ties and buffers left without a load
set unloaded {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf)} [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
        }
    }
    if {!$loaded} { lappend unloaded $inst }
}
foreach inst $unloaded { odb::dbInst_destroy $inst }
puts "scan_stitch: $total flops in $chain_count chains"
