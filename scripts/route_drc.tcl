# Router rule check and unrouted nets of the finished layout, fill included
# Environment: DB, MARKERS (the checker's own report), REPORT

read_db $::env(DB)
file delete $::env(MARKERS)
drt::check_drc -output_file $::env(MARKERS)

# Each marker in the checker's report starts with its rule.
set count 0
if {[file exists $::env(MARKERS)]} {
    set markers [open $::env(MARKERS)]
    while {[gets $markers line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $markers
}
# signal nets with two or more pins and no wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

set report [open $::env(REPORT) w]
puts $report "router_violations $count"
puts $report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] { puts $report "unrouted $name" }
close $report
