# Wire resistance and capacitance for estimates, at the slow corner

# The values are fitted to the routed layout of release 1.0 as sign-off
# extracts it at the slow corner (kit rules, capacitance times 1.12). Units
# are kohm and pF per um.

# routing layers, for estimates from global routes
set_layer_rc -layer Metal1 -resistance 6.875E-04 -capacitance 1.56E-04
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.56E-04
set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 2.69E-04
set_layer_rc -layer Metal4 -resistance 4.40E-04 -capacitance 1.61E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.91E-04

# Per um of the placement's Steiner length, so they include the detour of
# the route and the vias. Signal resistance follows nets over 100 um,
# where the wire matters against the driver.
set_wire_rc -signal -resistance 1.30E-03 -capacitance 2.00E-04
set_wire_rc -clock -resistance 1.00E-03 -capacitance 1.45E-04

# Cut resistances as in the kit's technology LEF, in kohm per cut. These
# are written into the database, and the router's extraction reads them
# from there.
set_layer_rc -via Via1 -resistance 20.0E-03
set_layer_rc -via Via2 -resistance 20.0E-03
set_layer_rc -via Via3 -resistance 20.0E-03
set_layer_rc -via Via4 -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
