# Power grid: Metal1 rails, Metal5 straps across the core, TopMetal1 straps
# up the core with the block's supply pins, Metal5 stripes across the memories

# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 runs parallel to the Metal1 rails, so the rails join
# TopMetal1 through via stacks and the Metal5 straps join TopMetal1 alone.
# A Metal5 strap over a rail, even in part, blocks that rail's stacks and
# pdngen then stops on unfed channels (PDN-0179). Each strap is therefore
# centred between two rails (row height 3.78 um, rails 0.44 um) and kept
# narrower than the gap, and the pitch of 20 rows keeps every pair there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 1.78 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 3.0 -pitch 75.6 -offset 37.8
# Two columns of cuts carry a rail's current. A stack as wide as the strap
# blocked about eight Metal2 and Metal4 tracks under every strap, where
# global routing then overflowed.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The memories' supply pins run upright on Metal4 along their pin edge.
# Metal5 stripes across each memory reach them and join TopMetal1 above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 2.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
