Metal5 straps in the core grid
==============================

The grid now has what the plan asks for: Metal1 rails, Metal5 straps
across the core, TopMetal1 straps up the core that carry the block's supply
pins, and Metal5 stripes over the memories' Metal4 supply pins. Nothing is
drawn on TopMetal2. The script is ``flow/pdn.tcl``. These runs were made on
the floorplan of the full design, first in a scratch session that read the
floorplan database before the grid and ran pdngen and check_power_grid
alone, then in the flow.

Cause
-----

Metal5 runs parallel to the Metal1 rails, so a rail can only reach
TopMetal1 through a via stack that passes Metal5. The first grid of record
001 put Metal5 straps at an offset of 0.89 um, which laid each strap partly
over a rail. Every rail under a strap then had no room for its stacks, and
pdngen gave up on a band of five rows around each strap pair::

    [WARNING PDN-0178] Remaining channel (10.0800, 79.1600) - (2677.9200, 98.5000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

pdngen takes the offset to the centre of the first strap. With the
offset at 1.89 um, half a row, each strap sits centred between two rails.
The straps are 2.0 um wide and the rails 0.44 um, which leaves 0.67 um to
the rail on either side, and the pitch of 75.6 um (20 rows) keeps every
pair between rails. The rails join TopMetal1 by stacks and the Metal5
straps join TopMetal1 alone, each pair with its own ``add_pdn_connect``.

The stacks first spanned the whole width of the TopMetal1 strap (nine
columns of cuts, 3.57 um). Under every strap pair they blocked about eight
Metal2 and Metal4 tracks down the full height of the core, and global
routing of the second full run overflowed on Metal4 exactly there, in
gcells with 9 tracks of capacity where their neighbours had 20. Two
columns of cuts (``-max_columns 2``, 0.70 um) carry a rail's current, which
is a few tens of microamperes at each stack.

Results
-------

==================================== ============ ==================== ==================
grid                                 pdngen       check_power_grid     Metal4 overflow,
                                                                       first global route
==================================== ============ ==================== ==================
Metal5 straps over the rails         PDN-0179     no grid              not routed
Metal5 between rails, 3.57 um stacks built        VDD and VSS clean    29
Metal5 between rails, 0.70 um stacks built        VDD and VSS clean    0
==================================== ============ ==================== ==================

check_power_grid passes on VDD and VSS in the scratch session and in the
design check of the placed layout (``make check-design``, fifth run of
record 006). The floorplan check finds the supply pins on TopMetal1 and no
supply shape on TopMetal2.

Not measured here: the static IR drop of this grid (sign-off's drop check
on the routed layout will give it), and the current density in the
narrower stacks.
