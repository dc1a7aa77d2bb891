# Synthesis of evp for the layout flow, run as: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/flow.mk sets them.

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# The settings bar the scan flops, so every register maps to a plain flop;
# the flow swaps each for its scan twin after synthesis and stitches the
# chains after placement. The platform bars the scan clock gate, which the
# design instantiates on purpose.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1

# registers pair one to one with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their names for placement and per-unit counts
set_keep_hierarchy $::env(SYNTH_UNITS)

read_rtl -top evp {*}$::env(RTL_FILES)
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC)] $::env(SYNTH_SDC)

# instance paths of every unit, before flattening
set units [open $out/units.tsv w]
puts $units "instance\tmodule"
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        puts $units "[get_full_name $cell]\t[get_property $cell ref_name]"
    }
}
close $units

synthesize {*}$::env(SYNTH_OPTIONS) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_memories > $out/memories.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/evp.v
