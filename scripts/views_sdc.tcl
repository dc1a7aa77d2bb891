# Constraints of one mode as timed on the finished layout, written out
# without the sign-off helper that they source

foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
read_spef $::env(SPEF)

# Port delays then name the register nearest the mean clock arrival.
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_OUT)
