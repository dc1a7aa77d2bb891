# Timing ECO on the finished layout, run in the flow's environment
# Environment: ECO_DB, ECO_RULES_SLOW and ECO_RULES_FAST (extraction rules
# by corner), ECO_REPORT

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

# Port budgets follow the built tree, as after the clock tree stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# routing layers and capacities of the global-route stage
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# Every routed net extracted at both corners. Nets that the repair adds or
# changes are estimated from their places until they are routed again.
proc extract_corners {} {
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
        set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc summary {report label} {
    set ends_setup [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.0005]]
    set ends_hold [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.0005]]
    set line [format "%-9s setup_wns %.4f setup_tns %.4f setup_failing %d hold_wns %.4f hold_tns %.4f hold_failing %d cells %d" \
        $label [sta::worst_slack -max] [sta::total_negative_slack -max] $ends_setup \
        [sta::worst_slack -min] [sta::total_negative_slack -min] $ends_hold [llength [[ord::get_db_block] getInsts]]]
    puts $report $line
    puts "eco: $line"
}

remove_fillers

# The repair of one round moves wires that it cannot see until they are
# extracted, so later rounds mend what the first one left.
# settings of the place-and-route tool's own for the repair
if {[info exists ::env(ECO_TOOL_TCL)]} { source $::env(ECO_TOOL_TCL) }

foreach round {1 2 3} {
    puts $report "round $round"
    extract_corners
    summary $report "extracted"

    # cells, places and pins before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    # Setup at the slow corner and hold at the fast one, each the worst of
    # the two. This extraction agrees with sign-off's within 5 % in slew and
    # 3.4 % in capacitance, and reads setup 0.04 ns worse, so
    # setup keeps 0.05 ns in hand, slew 15 % and capacitance 10 %. Hold
    # keeps 0.05 ns, less than the flow's 0.1 ns, because nearly every wire
    # is extracted here.
    # Slew and capacitance follow setup, since a net that the placement's
    # estimate kept under its limit can be over it once extracted. Run ahead
    # of setup, this repair left setup repair with estimated wires, and it
    # stopped at -0.23 ns.
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
    repair_design -slew_margin 15 -cap_margin 10 -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    summary $report "repaired"

    # Only new and resized cells are legalized. The rest stay where they
    # are routed, so that their wires need not move.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # wires of every net whose pins changed, moved or were resized
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} continue
        dict set touched $name $net
    }
    set rewired 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts $report "round $round touched_nets [dict size $touched] wires_removed $rewired"
    puts "eco: round $round, [dict size $touched] nets touched, $rewired wires removed"

    # route the changes
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -or_seed 1 -verbose 1
}
extract_corners
summary $report "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical.rpt

# fill and supplies
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
