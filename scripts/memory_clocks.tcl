# Clock arrival at each memory port against the registers on its data

# registers that take a port's DOUT, through any buffers that repair put between
proc memory_dout_registers {inst port} {
    set registers {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set pin [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            if {$pin eq "D"} {
                lappend registers "[[$load getInst] getName]/CLK"
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output {X Y} {
                    set next [[$load getInst] findITerm $output]
                    if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
                }
            }
        }
    }
    return $registers
}

# registers that drive a port's DIN, back through buffers
proc memory_din_registers {inst port} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match ${port}_DIN* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver NULL
            foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set net [[$source findITerm A] getNet]
            } else {
                if {[$source findITerm CLK] ne "NULL"} { lappend registers "[$source getName]/CLK" }
                break
            }
        }
    }
    return [lsort -unique $registers]
}

proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $ends]} { return "-" }
    return [format "%.3f" [get_property [lindex $ends 0] slack]]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# One row a port: the read ports of every memory against their DOUT
# registers, the FIFO's write port against its DIN registers.
proc memory_clock_report {file} {
    set report [open $file w]
    puts $report [format "%-46s %5s %5s %8s %8s %8s %7s %8s %8s %8s %8s" "memory port" use regs clock_ns regs_ns \
        early_ns slew_ns setup_in hold_in setup_out hold_out]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_1P_* $master]} {
            set ports {A read}
        } elseif {[string match RM_IHPSG13_2P_* $master]} {
            set ports {B read A write}
        } else {
            continue
        }
        set name [$inst getName]
        foreach {port use} $ports {
            set clock_pin [get_pins $name/${port}_CLK]
            set clock [get_property $clock_pin arrival_max_rise]
            set slew [get_property $clock_pin slew_max_rise]
            set inputs [get_pins -quiet [lmap pin {ADDR* DIN* BM* MEN WEN REN} {string cat $name/${port}_ $pin}]]
            set outputs [get_pins -quiet $name/${port}_DOUT*]
            set slacks [list [worst_slack max -to $inputs] [worst_slack min -to $inputs]]
            if {$use eq "read"} {
                lappend slacks [worst_slack max -through $outputs] [worst_slack min -through $outputs]
                set registers [memory_dout_registers $inst $port]
            } else {
                lappend slacks - -
                set registers [memory_din_registers $inst $port]
            }
            if {[llength $registers]} {
                set mean [mean_arrival $registers]
                set offset [format "%8.3f %8.3f" $mean [expr {$mean - $clock}]]
            } else {
                set offset [format "%8s %8s" - -]
            }
            puts $report [format "%-46s %5s %5d %8.3f %s %7.3f %8s %8s %8s %8s" $name/${port}_CLK $use [llength $registers] \
                $clock $offset $slew {*}$slacks]
        }
    }
    close $report
}
