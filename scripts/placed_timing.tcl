# Placed timing at the slow corner: worst slack by clock and the worst paths by unit
# Environment: PLACED_DB, SLOW_LIBS, SDC, UNIT_MAP, REPORT

foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
estimate_parasitics -placement

# unit of a pin, by the longest unit path that starts its name
set unit_of {}
set units_file [open $::env(UNIT_MAP)]
gets $units_file
while {[gets $units_file line] >= 0} {
    lassign [split $line \t] path module
    dict set unit_of $path $module
}
close $units_file
proc end_name {path_end side} {
    set object [get_property $path_end $side]
    return [expr {[llength $object] ? [get_full_name $object] : "-"}]
}
proc clock_of {path_end} {
    set clock [get_property $path_end endpoint_clock]
    return [expr {[llength $clock] ? [get_name $clock] : "unclocked"}]
}
proc unit {unit_of name} {
    set name [string map {\\ ""} $name]
    set found top
    set prefix ""
    foreach part [lrange [split $name ./] 0 end-1] {
        append prefix $part
        if {[dict exists $unit_of $prefix]} { set found "[dict get $unit_of $prefix] ($prefix)" }
        append prefix .
    }
    return $found
}

set report [open $::env(REPORT) w]
puts $report "Placed timing, slow corner (1.08 V, 125 C), derates and uncertainty of the SDC, placement parasitics"
puts $report ""
foreach clock {core_clk fabric_clk} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
    set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $report [format "worst setup slack %-10s %s ns" $clock $worst]
}
puts $report [format "worst hold slack             %s ns" [sta::worst_slack -min]]
puts $report [format "total negative setup slack   %.2f ns" [sta::total_negative_slack -max]]
puts $report ""
puts $report [format "%8s  %-10s %-34s %-34s %s" slack clock "start unit" "end unit" "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [end_name $path_end startpoint]
    set end [end_name $path_end endpoint]
    puts $report [format "%8.3f  %-10s %-34s %-34s %s -> %s" [get_property $path_end slack] \
        [clock_of $path_end] [unit $unit_of $start] [unit $unit_of $end] $start $end]
}

# every failing endpoint, summed by the units at its two ends
set pairs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [regsub { \(.*} [unit $unit_of [end_name $path_end startpoint]] ""]
    set end [regsub { \(.*} [unit $unit_of [end_name $path_end endpoint]] ""]
    set slack [get_property $path_end slack]
    set key [list $start $end]
    if {![dict exists $pairs $key]} { dict set pairs $key [list $slack 0 ""] }
    lassign [dict get $pairs $key] worst count path
    if {$slack <= $worst} {
        set worst $slack
        set path "[end_name $path_end startpoint] -> [end_name $path_end endpoint]"
    }
    dict set pairs $key [list $worst [incr count] $path]
}
puts $report ""
puts $report "Failing setup endpoints by unit pair"
puts $report [format "%-18s %-18s %10s %10s  %s" "start unit" "end unit" "worst ns" endpoints "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 0} $pairs] {
    puts $report [format "%-18s %-18s %10.3f %10d  %s" {*}$key {*}$value]
}
puts $report ""
puts $report "Worst hold paths"
foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.3f  %s -> %s" [get_property $path_end slack] \
        [end_name $path_end startpoint] [end_name $path_end endpoint]]
}
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 3 > $::env(REPORT).paths
close $report
