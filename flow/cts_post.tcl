# After the clock tree: constraints against the built tree, repair at both corners

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# Hold came out up to 0.085 ns under the repair's margin of 0.1 ns once
# routed and extracted with minimum RC, at the registers that take an input
# port and at the memories' inputs, whose clocks run early. Repair aims
# 0.1 ns further there. A margin of 0.2 ns everywhere took 11,457 hold
# buffers in place of 1,601. The extra uncertainty stays in the flow's
# constraints alone.
set hold_pins {}
foreach port [get_ports -filter "direction == input" {adc_data[*] adc_strobe s_axil_* m_axis_tready scan_in[*]}] {
    set nets [list [[[ord::get_db_block] findBTerm [get_name $port]] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                dict set hold_pins [$inst getName]/CLK 1
            }
        }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_CLK B_CLK} {
        if {[$inst findITerm $pin] ne "NULL"} { dict set hold_pins [$inst getName]/$pin 1 }
    }
}
set_clock_uncertainty -hold 0.15 [get_pins [dict keys $hold_pins]]
puts "cts_post: hold uncertainty 0.15 ns at [dict size $hold_pins] clock pins"

# repair at both corners
estimate_parasitics -placement
repair_timing_helper

# Setup repair sizes cells up along the paths that it works on and leaves
# them so where later changes gave the slack back. Power recovery gives
# spare setup slack back as smaller cells: on the release 1.4 layout it
# sized 8,479 cells down and 681 up, took 0.9 % of cell area out and
# 0.42 mW off full load by sign-off's power check, for 0.06 ns of routed
# setup slack (run record 029). Hold is repaired again for the cells that
# it sized.
repair_timing -recover_power 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose

# A test read is clocked at the BIST clock pin, while DOUT is timed from
# the functional pin, so both must stay on one net.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach port {A B} {
        set functional [$inst findITerm ${port}_CLK]
        if {$functional eq "NULL"} continue
        set bist [$inst findITerm ${port}_BIST_CLK]
        if {[$functional getNet] eq "NULL" || [$functional getNet] ne [$bist getNet]} {
            error "cts_post: [$inst getName] ${port}_BIST_CLK is not on the net of ${port}_CLK"
        }
    }
}

# memory clocks against the registers on their data
source [file join [file dirname [info script]] .. scripts memory_clocks.tcl]
memory_clock_report $::env(REPORTS_DIR)/4_memory_clocks.txt

# Spare cells into free sites, once the tree and its repair are done
source [file join [file dirname [info script]] spares.tcl]
