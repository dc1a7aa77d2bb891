# Replace every flip-flop by its scan twin. A flop whose Q_N drives nothing
# takes the twin without QN (sg13g2_sdfrbpq_1, 63.50 um2 against 68.95).

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCD takes the D net until the chains are stitched, so the flop keeps its
# function in both modes and no tie net reaches thousands of pins.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master_name -> plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    if {![dict exists $connections Q_N]} { regsub {^dfrbp_} $plain dfrbpq_ plain }
    set scan_master [$db findMaster sg13g2_s$plain]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCD] connect [dict get $connections D]
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by scan flops"
foreach master {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { incr count }
    }
    puts "scan_swap: $count $master"
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} { error "scan_swap: $left flip-flops have no scan twin" }
