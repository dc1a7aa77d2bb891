# Mapping of a metal-only ECO's patch onto the spare kinds, run as:
# gatesyn tools/eco_map.tcl
# Settings come from the environment, as scripts/eco_patch.py sets them.

read_liberty $::env(ECO_MAP_LIBERTY)

# spare kinds only
set_dont_use *
unset_dont_use $::env(ECO_MAP_CELLS)

# Each cell of the patch takes a spare, so no port gets a buffer.
set_port_buffer -none

read_rtl -top $::env(ECO_MAP_TOP) $::env(ECO_MAP_RTL)
synthesize -goal area -effort high
write_netlist -flat -noattr $::env(ECO_MAP_NETLIST)
