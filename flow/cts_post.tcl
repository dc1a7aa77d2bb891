# After the clock tree: memory clocks early, constraints against the built
# tree, then timing repair at both corners

set block [ord::get_db_block]
estimate_parasitics -placement

# Memory clocks early. DOUT comes 5.3 ns after a memory's clock, so each
# clock pin moves up its branch, one buffer at a time, until it is clocked
# about 0.3 ns ahead of the registers that take DOUT. It never passes a
# clock gate, which would change what the memory sees.
set early 0.3
proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach port {A B} {
        set clock_pin [$inst findITerm ${port}_CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        # registers behind DOUT, through any buffers that repair put between
        set registers {}
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set pin [[$load getMTerm] getName]
                set master [[[$load getInst] getMaster] getName]
                if {$pin eq "D"} {
                    lappend registers "[[$load getInst] getName]/CLK"
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)} $master]} {
                    foreach output {X Y} {
                        set next [[$load getInst] findITerm $output]
                        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
                    }
                }
            }
        }
        if {![llength $registers]} continue
        set target [expr {[tcl::mathop::+ {*}[lmap pin $registers {arrival $pin}]] / [llength $registers] - $early}]
        set moves 0
        while {[arrival "$name/${port}_CLK"] > $target} {
            set driver [driver_of [$clock_pin getNet]]
            if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
            set upper [[[$driver getInst] findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $upper
            incr moves
        }
        puts [format "memory clock %s/%s_CLK: up %d buffers, %.3f ns against %.3f ns wanted" $name $port $moves \
            [arrival "$name/${port}_CLK"] $target]
    }
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
