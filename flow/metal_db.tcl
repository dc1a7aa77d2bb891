# Database of a metal-only ECO from its spliced DEF, for the flow's final report
# Environment: LEFS, DEF, DB

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# A DEF carries the supply connections but not their rules, which the final
# report applies again. These repeat the power grid's own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

write_db $::env(DB)
