# Power grid: Metal1 rails, TopMetal1 straps up the core with the block's
# supply pins, Metal5 stripes across the memories

# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 runs parallel to the Metal1 rails and cannot feed them,
# so the rails join TopMetal1 directly where it crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -spacing 3.0 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The memories' supply pins run upright on Metal4 along their pin edge.
# Metal5 stripes across each memory reach them and join TopMetal1 above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -spacing 2.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
