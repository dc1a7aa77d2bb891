# Power of one load at the typical corner, with placement parasitics and simulated activity
# Environment: LEFS, LIBS, DEF, SDC, SAIF, SCOPE, REPORT

foreach library $::env(LIBS) { read_liberty $library }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
foreach sdc $::env(SDC) { read_sdc $sdc }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

read_saif -scope $::env(SCOPE) $::env(SAIF)

# by group, as text and for the ratio script
report_power -digits 4 > $::env(REPORT).txt
report_power -digits 6 -format json > $::env(REPORT).json
report_power -highest_power_instances 30 -digits 4 > $::env(REPORT).instances
report_power -instances [get_cells *] -digits 6 > $::env(REPORT).cells

# pins without activity of their own, and the macros, whose pins may lack it
report_activity_annotation -report_unannotated > $::env(REPORT).annotation
set macros [open $::env(REPORT).macros w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $macros [$inst getName] }
}
close $macros
