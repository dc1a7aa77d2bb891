# Constraints, placement and supplies of a placed layout; exits 1 on any miss
# Environment: LEFS (technology first), LIBS, DEF, SDC (one mode's files, in order)

foreach lef $::env(LEFS) { read_lef $lef }
foreach library $::env(LIBS) { read_liberty $library }
read_def $::env(DEF)

set misses 0
proc verdict {ok name detail} {
    upvar misses misses
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr misses }
}

# Queries that find nothing are noted while the constraints are read, so
# that a constraint naming a missing object counts as a miss.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query real_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [real_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}
foreach sdc $::env(SDC) { read_sdc $sdc }
verdict [expr {![llength $empty_queries]}] "constraint objects" "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 3]"

# Unconstrained endpoints, unclocked registers, loops, clock faults. The
# asynchronous reset inputs alone may go without an input delay, and the
# synchronizer stages that only they reach without a clocked path, since
# set_max_delay bounds them. Spare flops have their clocks tied off.
set asynchronous_inputs {core_rst_n fabric_rst_n}
set report_file [file join [file dirname $::env(DEF)] check_setup.txt]
check_setup -verbose > $report_file
set report [open $report_file]
set warnings {}
set warning ""
while {[gets $report line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
        dict set warnings $warning {}
    } elseif {$warning ne "" && [string trim $line] ne ""} {
        dict lappend warnings $warning [string trim $line]
    }
}
close $report
set faults {}
dict for {warning names} $warnings {
    if {[string match "*missing set_input_delay*" $warning]} {
        set names [lmap name $names {expr {$name in $asynchronous_inputs ? [continue] : $name}}]
        if {![llength $names]} continue
    }
    if {[string match "*unconstrained endpoints*" $warning]} {
        set names [lmap name $names {
            set starts [lmap start [get_fanin -to [real_get_pins $name] -startpoints_only] {get_full_name $start}]
            expr {[llength $starts] && [llength [lmap start $starts {expr {$start in $asynchronous_inputs ? [continue] : $start}}]] == 0 ? [continue] : $name}
        }]
        if {![llength $names]} continue
    }
    if {[string match "*unclocked register/latch pins*" $warning]} {
        set names [lmap name $names {expr {[string match spare_*/CLK $name] ? [continue] : $name}}]
        if {![llength $names]} continue
    }
    lappend faults "$warning [lrange $names 0 2]"
}
verdict [expr {![llength $faults]}] "timing setup" "[llength $faults] check_setup warnings [lrange $faults 0 2]"

# every cell placed and legal, memories included
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances without a place"
verdict [expr {![catch {check_placement -verbose} message]}] "legal placement" [expr {$message eq "" ? "check_placement clean" : $message}]

# each supply reaches every cell and memory through the grid
foreach net {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net} message]}] "supply $net" "check_power_grid [expr {$message eq "1" || $message eq "" ? "clean" : $message}]"
}

puts "check_design: $misses misses"
exit [expr {$misses > 0}]
