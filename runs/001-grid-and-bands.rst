Power grid and placement bands in the first floorplans
=======================================================

These runs took the floorplan scripts to a working grid and a working set of
placement bands. They were made before the full RTL arrived, with the flow
of ``flow/`` on a trial netlist of the same ports and memories, and were
repeated on the full design afterwards with the same outcome.

Power grid
----------

The first grid had Metal5 straps across the core, joined to the Metal1
rails and to TopMetal1. pdngen stopped on it::

    [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (2581.4400, 41.8000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails, so no via can join them, and
pdngen finds every gap between two Metal5 straps unfed. Joining the rails to
TopMetal1 directly, with the Metal5 straps kept as well, failed in the same
way. A second pdngen pass for the Metal5 straps ran, but warned of vias it
could not place where those straps crossed the memories' own stripes.

The grid now has the Metal1 rails joined to TopMetal1 straps (3.6 um wide,
75.6 um pitch), which also carry the block's supply pins, and Metal5 stripes
only across the memories, where they reach the memories' Metal4 supply pins
and join TopMetal1 above. No supply shape is on TopMetal2. The static drop
of this grid has not been measured yet.

Bands
-----

The bands are regions (groups of cells kept inside a box) for global
placement. Boxes that covered every row of the south and middle bands left
no room for the cells of no unit::

    [ERROR GPL-0301] Utilization 185.331 % exceeds 100% in region top-level.

A thin strip for a small unit then failed on its own when the memory halos
cut its rows::

    [ERROR GPL-0301] Utilization 279.491 % exceeds 100% in region arbiter.

Each region now keeps a fifth of its box outside, on its east or north side,
every strip is at least six rows high, and the band below the memories ends
a row under their halos. The regions only guide global placement: they are
removed before repair and legalization, so that buffers can sit beside the
cells they serve.

=========================== ================== ==================
Figure                      first try          now
=========================== ================== ==================
grid                        PDN-0179           built
global placement            GPL-0301           done
=========================== ================== ==================
