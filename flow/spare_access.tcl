# Spare cells whose pins the released wiring shuts in
# Environment: as flow/metal_route.tcl, with DEF the released design,
# CHANGED_NETS the list that this script writes, and REPORT the names of
# the spares that cannot be reached

# The router finds no access to a pin that other nets' wires cover, and
# an unused spare's pins were never kept clear. Every spare's output joins
# its own tie net here, and the tie nets are routed anew around all other
# wires held: the router then names each spare pin that it cannot reach.
# The design is never written back.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

set tie_nets {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} continue
    set tie ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set tie [$iterm getNet] }
    }
    if {$tie eq ""} { error "spare_access: [$inst getName] has no tied input" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { $iterm connect $tie }
    }
    dict set tie_nets [$tie getName] 1
    incr spares
}
set list_file [open $::env(CHANGED_NETS) w]
puts $list_file [join [dict keys $tie_nets] "\n"]
close $list_file
puts "spare_access: $spares spares on [dict size $tie_nets] tie nets"

set ::spare_access_check 1
source [file join [file dirname [info script]] metal_route.tcl]

set report [open $::env(REPORT) w]
foreach name [lsort [dict keys $::spare_access_shut]] { puts $report $name }
close $report
puts "spare_access: [dict size $::spare_access_shut] of $spares spares have a pin that the router cannot reach"
