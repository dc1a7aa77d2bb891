# Net capacitance, wire delay and slew of sample nets under several sets of parasitics
# Environment: LIBS (one corner's), DB, SDC (the mode's files, in order),
# SETS (label, kind and file, for each set: kind spef reads a SPEF, kind
# rules extracts with a rules file, kind estimate sources an RC file and
# estimates from placement), REPORT, and
# optionally NETS (a file of net names; otherwise a sample is chosen)

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Length of the routed wire in um, from the path points of its encoding.
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Net names hold brackets, which get_nets would take as a pattern.
proc sta_net {name} {
    get_nets [string map {[ \\[ ] \\]} $name]
}

proc driver_pin {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return {}
}

# Sample: the longest signal nets, the longest ones from a buf_2, the
# longest clock nets, and short nets of both kinds near set lengths.
if {[info exists ::env(NETS)]} {
    set sample {}
    foreach name [split [string trim [read [open $::env(NETS)]]] \n] { lappend sample [string trim $name] }
} else {
    set signal {}
    set clock {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] < 2} continue
        set driver [driver_pin [sta_net [$net getName]]]
        if {$driver eq ""} continue
        set row [list [$net getName] [routed_length $net] [get_property [get_cells -of_objects $driver] ref_name]]
        if {[sta::is_clock $driver]} { lappend clock $row } else { lappend signal $row }
    }
    set signal [lsort -real -decreasing -index 1 $signal]
    set clock [lsort -real -decreasing -index 1 $clock]
    set sample [lmap row [lrange $signal 0 5] { lindex $row 0 }]
    set from_buf_2 [lsearch -all -inline -index 2 $signal sg13g2_buf_2]
    foreach row [lrange $from_buf_2 0 2] { lappend sample [lindex $row 0] }
    foreach row [lrange $clock 0 3] { lappend sample [lindex $row 0] }
    foreach {rows lengths} [list $signal {20 60 150 300} $clock {30 100}] {
        foreach target $lengths {
            set best [lindex $rows 0]
            foreach row $rows {
                if {abs([lindex $row 1] - $target) < abs([lindex $best 1] - $target)} { set best $row }
            }
            lappend sample [lindex $best 0]
        }
    }
    set sample [lsort -unique $sample]
}

# Worst load: the pin with the latest arrival of the same edge. A net
# without arrivals at both ends gets no wire delay (NaN), not a zero.
proc measure {name} {
    set net [sta_net $name]
    set driver [driver_pin $net]
    set total [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]
    set delay NaN
    set slew 0.0
    foreach pin [get_pins -of_objects $net] {
        if {$pin eq $driver} continue
        foreach edge {rise fall} {
            set from [get_property $driver arrival_max_$edge]
            set to [get_property $pin arrival_max_$edge]
            if {[string is double -strict $from] && [string is double -strict $to] && abs($to) < 1e6} {
                set wire [expr {($to - $from) * 1e3}]
                if {$delay eq "NaN" || $wire > $delay} { set delay $wire }
            }
            set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
        }
    }
    return [list $total $delay $slew]
}

set results {}
foreach {label kind file} $::env(SETS) {
    switch $kind {
        spef { read_spef $file }
        rules {
            define_process_corner -ext_model_index 0 $label
            extract_parasitics -ext_model_file $file
            write_spef $::env(REPORT).$label.spef
            read_spef $::env(REPORT).$label.spef
            file delete $::env(REPORT).$label.spef
        }
        estimate {
            source $file
            estimate_parasitics -placement
        }
        default { error "net_correlation: unknown kind $kind" }
    }
    foreach name $sample { dict set results $name $label [measure $name] }
}

set report [open $::env(REPORT) w]
set labels [lmap {label kind file} $::env(SETS) { set label }]
set reference [lindex $labels 0]
puts $report [format "%-48s %-16s %8s %4s  %s" net driver um pins \
    [join [lmap label $labels { format "%-30s" "$label C fF, wire ps, slew ns" }] " "]]
foreach name $sample {
    set db_net [sta::sta_to_db_net [sta_net $name]]
    set driver [driver_pin [sta_net $name]]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set line [format "%-48s %-16s %8.1f %4d " $name $cell [routed_length $db_net] [$db_net getITermCount]]
    foreach label $labels {
        lassign [dict get $results $name $label] total delay slew
        append line [format " %8.2f %7s %6.3f" $total [expr {$delay eq "NaN" ? "-" : [format %.1f $delay]}] $slew]
        if {$label ne $reference} {
            lassign [dict get $results $name $reference] total0 delay0 slew0
            set delay_change -
            if {$delay ne "NaN" && $delay0 ne "NaN" && $delay0 > 0.05} {
                set delay_change [format %+.1f%% [expr {100.0 * ($delay / $delay0 - 1)}]]
            }
            append line [format " (%+5.1f%% %6s %+5.1f%%)" [expr {100.0 * ($total / $total0 - 1)}] \
                $delay_change [expr {100.0 * ($slew / $slew0 - 1)}]]
        }
    }
    puts $report $line
}
close $report
