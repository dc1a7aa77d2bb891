# Insertion delay, skew and slew of each clock on the finished layout
# Environment: LIBS (the corner's), DB, RC_RULES, SDC, MODE, CORNER, REPORT

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
# The kit's cut resistances, whatever the database was given
source [file join [file dirname [info script]] .. flow wire_rc.tcl]

set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef $::env(REPORT).spef
write_spef $spef
read_spef $spef
file delete $spef

# Arrivals are taken midway between early and late, which undoes the
# constraints' symmetric derate and is where the port budgets count from.
proc arrivals {pins} {
    lsort -real [lmap pin $pins {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }]
}

proc spread {arrivals} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [format "pins %d min %.4f mean %.4f max %.4f" [llength $arrivals] [lindex $arrivals 0] $mean \
        [lindex $arrivals end]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}

set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER) mode $::env(MODE)"
foreach clock_name {core_clk fabric_clk} {
    set clock [get_clocks $clock_name]

    # registers, without the memories
    set registers {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} { lappend registers $pin }
    }

    # every pin on the clock's nets, from the port to the sinks
    set memory_pins {}
    set worst_slew -1.0
    set worst_pin -
    foreach net [sta::find_clk_nets $clock] {
        foreach pin [get_pins -of_objects $net] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
            if {[get_property $pin direction] eq "input"
                    && [dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
                lappend memory_pins $pin
            }
        }
    }

    # A clock without registers, memories or tree is left out, and make
    # fails on the missing line.
    if {[llength $registers]} {
        set times [arrivals $registers]
        puts $report [format "clock %s registers %s skew %.4f" $clock_name [spread $times] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    if {[llength $memory_pins]} {
        puts $report [format "clock %s memories %s" $clock_name [spread [arrivals $memory_pins]]]
    }
    if {$worst_slew >= 0} {
        puts $report [format "clock %s slew %.4f pin %s" $clock_name $worst_slew $worst_pin]
    }
}

# Paths between the clocks take up any offset between the two clock ports.
foreach {from to} {core_clk fabric_clk fabric_clk core_clk} {
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
        if {[llength $ends]} { lappend slacks [format "%.4f" [get_property [lindex $ends 0] slack]] }
    }
    if {[llength $slacks] == 2} {
        puts $report "crossing $from $to setup [lindex $slacks 0] hold [lindex $slacks 1]"
    }
}
close $report
