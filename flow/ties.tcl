# Tie cells: one for every eight flip-flop or memory pins, one for each
# other load
# The flow's own repair gives every tied pin a tie cell of its own, 13,600
# of them (99,000 um2) for the flops' unused resets, and placement's repair
# merged them back to about 3,500. Sharing them here, in order of instance
# name so that a tie serves bits of one register or pins of one memory,
# keeps the starting area honest. Eight loads is the library's fanout
# limit.

set block [ord::get_db_block]
set db [ord::get_db]
set group_size 8

foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set tie_master [$db findMaster $master]
    set grouped {}
    set single {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        odb::dbInst_destroy $inst
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[regexp {^sg13g2_s?dfrbp} $load_master] || [[$load getMaster] isBlock]} {
                lappend grouped [list [$load getName] $load [[$iterm getMTerm] getName]]
            } else {
                lappend single [list [$load getName] $load [[$iterm getMTerm] getName]]
            }
            $iterm disconnect
        }
        if {[llength [$net getBTerms]] > 0} { error "ties: $master drives a port through [$net getName]" }
        odb::dbNet_destroy $net
    }

    set groups {}
    set grouped [lsort -dictionary -index 0 $grouped]
    for {set first 0} {$first < [llength $grouped]} {incr first $group_size} {
        lappend groups [lrange $grouped $first [expr {$first + $group_size - 1}]]
    }
    foreach load $single { lappend groups [list $load] }

    set count 0
    foreach group $groups {
        set name [format "%s_%05d" $master $count]
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port] connect $net
        foreach load $group {
            [[lindex $load 1] findITerm [lindex $load 2]] connect $net
        }
        incr count
    }
    puts "ties: [llength $grouped] flop and memory pins and [llength $single] other pins on $count $master cells"
}
