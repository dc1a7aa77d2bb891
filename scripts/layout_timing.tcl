# Setup and hold of the finished layout in one mode at one corner
# Environment: LIBS (the corner's), DB, RC_RULES (the corner's extraction
# rules), SDC (the mode's files, in order), MODE, CORNER, REPORT

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
# The kit's cut resistances, whatever the database was given
source [file join [file dirname [info script]] .. flow wire_rc.tcl]

# The port budgets count from the built tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef $::env(REPORT).spef
write_spef $spef
read_spef $spef
file delete $spef

proc ends {delay} {
    llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.0005]
}
proc end_name {path_end side} {
    set object [get_property $path_end $side]
    return [expr {[llength $object] ? [get_full_name $object] : "-"}]
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report [format "setup_wns %.4f" [sta::worst_slack -max]]
puts $report [format "setup_tns %.4f" [sta::total_negative_slack -max]]
puts $report "setup_failing [ends max]"
puts $report [format "hold_wns %.4f" [sta::worst_slack -min]]
puts $report [format "hold_tns %.4f" [sta::total_negative_slack -min]]
puts $report "hold_failing [ends min]"

# slowest edge at a register clock pin, and each clock's spread of arrivals
set worst_slew 0.0
set worst_pin -
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts $report [format "clock_pin_slew %.4f %s" $worst_slew $worst_pin]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    if {![llength $arrivals]} continue
    puts $report [format "clock_arrival %s %.4f %.4f spread %.4f pins %d" [get_name $clock] [lindex $arrivals 0] \
        [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
}

# worst paths, for the run record
foreach {delay label} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        puts $report [format "path %s %8.3f %s -> %s" $label [get_property $path_end slack] \
            [end_name $path_end startpoint] [end_name $path_end endpoint]]
    }
}
close $report

# memory read clocks
source [file join [file dirname [info script]] memory_clocks.tcl]
memory_clock_report $::env(REPORT).memories
