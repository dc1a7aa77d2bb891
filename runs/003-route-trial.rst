Route trial through the clock tree and detailed routing
=======================================================

One run took the full design of the second placement of the previous
record through ``make route``: synthesis, floorplan, placement, clock tree
with timing repair, global routing with repair, detailed routing and fill
cells, in 4 min 21 s on 8 threads. It was a trial of the prepared settings,
not a closed layout, and the RTL has changed since.

================================== ==========================================
step                               result
================================== ==========================================
clock tree                         23 s for the tree, 85 s with repair
global route                       25 s, 42 % of the tracks used, 134 overflows
                                   left (120 on Metal4), tightest spot at the
                                   east edge at 112 %
detailed route                     23 s, 1,994 violations after the first pass,
                                   0 after the last
antennas                           427 after global route, 0 after repair
wire                               9.75 m: Metal2 2.15, Metal3 2.72, Metal4
                                   2.74, Metal5 2.15, nothing above Metal5
utilization with fill              67 %
================================== ==========================================

Timing after the tree, from the repair's own report at the end of each
step (slow and fast corners loaded, hold margin 0.1 ns):

======================= ============ ====================================================================
step                    worst slack  path
======================= ============ ====================================================================
clock tree and repair   -0.638 ns    ``g_engine[1].u_engine.event_data[4]`` to ``u_arbiter.u_passed_gate`` (GATE)
global route and repair -0.276 ns    ``u_correction.u_uniformity_bank0`` (A_CLK) to ``g_threshold_data[0].bank_data[46]``
======================= ============ ====================================================================

The last miss is the memory read of the plan's design review (R8): clock to
DOUT of 5.3 ns against the 6.25 ns cycle. The clock tree hook was meant to
clock each memory about 0.3 ns early by moving its clock pin up the tree,
but it moved none: every memory clock pin hangs directly under its own
clock gate in the correction unit, and the hook never moves a pin past a
gate. The FIFO read ports came out 0.64 ns early without help, which is
more than the plan asks and is a hold risk. The next step is to delay the
DOUT registers' leaf nets instead (a buffer before their clock pins),
measured per memory.

Banks 0 and 1 of the offset and uniformity memories printed no line in the
hook. In that run their DOUT registers still sat in the correction's region
between the columns, so placement repair had put buffers and inverters on
the DOUT nets, and the hook looked only at the nets' direct loads. The
registers now go to the pin channels (previous record), and the hook
follows DOUT through buffers and inverters. Neither change has been through
a clock tree run yet.

Not run: sign-off on the routed layout, static IR drop, hold at the fast
corner after routing, the fill's DRC.
