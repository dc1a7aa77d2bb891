# After the clock tree: constraints against the built tree, repair at both corners

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# Hold into the FIFO's write port came out up to 0.08 ns under what repair
# had left on estimated wires, so repair aims 0.1 ns further there. The
# extra hold uncertainty stays in the flow's constraints alone.
set fifo_write_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} { lappend fifo_write_clocks [$inst getName]/A_CLK }
}
set_clock_uncertainty -hold 0.15 [get_pins $fifo_write_clocks]

# repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# memory clocks against the registers on their data
source [file join [file dirname [info script]] .. scripts memory_clocks.tcl]
memory_clock_report $::env(REPORTS_DIR)/4_memory_clocks.txt
