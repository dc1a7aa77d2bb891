Memory self-test: area at the start and the first layouts of release 1.4
=========================================================================

Release 1.4 adds the memory self-test (``evp_mbist``, specification, Memory
self-test) and takes the fix of design review A13 into the RTL, in release
1.3's outline, macro placement and pins. Release 1.3 started at 61.83 % of
the core, 7,125 um2 under the 62 % that the floorplan check allows, and the
design review showed that the first estimate would not fit (B4). Each run
below was made from a committed RTL in a build folder of its own at 8
threads.

Start
-----

The floorplan's start is the netlist after the scan swap, the shared tie
cells and the removal of synthesis's buffers (``flow/start_area.tcl``).

==========================================================  ==========  ============  =========
synthesis                                                   controller  cells at the  start
                                                            (um2)       start (um2)
==========================================================  ==========  ============  =========
release 1.3's settings (area, effort high, four tries),     7,026       1,774,953     62.03 %
first RTL (63 registers, before the review's fixes)
effort high, eight tries, same RTL                          --          1,773,901     62.01 %
effort max, four tries, same RTL                            --          1,771,780     61.96 %
effort high, eight tries, RTL after the review (65          7,494       1,779,447     62.14 %
registers)
effort max, four tries, RTL after the review                7,431       1,770,548     61.93 %
==========================================================  ==========  ============  =========

The review's fixes (a counter of cycles since ``ACQ_ENABLE`` was cleared,
one more cycle of ``*_BIST_EN`` at a reset, the enables held in
``test_mode``, BIST_REN and BIST_WEN driven from the controller) added two
registers and little logic, yet the same settings gave 5,546 um2 more:
synthesis draws the netlist anew for any change of the text, and the
peak search alone moved by 2,832 um2. The longest search (effort max, about
nine minutes in place of two) was the only setting that stayed under 62 %
on both RTLs, and it is now the flow's (commit 08c149a). Its estimate of
the clock improved as well (missed by 0.19 ns, against 0.51 ns at release
1.3's settings on the first RTL).

First layout (commit a040952)
-----------------------------

The controller is fenced into eight rows under the FIFO pair. Placement,
tree, routing and the timing ECO ran through, and the project's routed
timing passed (setup +0.146 ns, hold +0.104 ns, 0 router violations). The
floorplan check failed on one line::

    PASS start utilization      61.93 % of the core, 1770548 um2 of cells (at most 62 %)
    FAIL spare reach            1 of 26516 points of the standard-cell area beyond 100 um of a cluster, farthest 102 um

The clusters are put at the same sites as in release 1.3, but detailed
placement then legalized their cells around the cells already placed, and
moved clusters by up to 20 um against their release 1.3 places (cluster
70: 1814.1, 506.9 um against 1802.2, 499.0 um). The 140 um tiles leave a
reach of 96 to 99 um at their corners, so a few microns of drift is enough
to pass 100 um.

Fix (commit a4a80c2): each cluster is centred on its site and held there,
and only the cells that it covers move aside, 1,889 of them. The count, the
kinds and the sites are release 1.3's.

Second layout (commit a4a80c2)
------------------------------

::

    PASS utilization            67.0 % of the core with the spares (58 to 70 % after placement)
    PASS start utilization      61.93 % of the core, 1770548 um2 of cells (at most 62 %)
    PASS spare reach            0 of 26516 points of the standard-cell area beyond 100 um of a cluster, farthest 100 um
    PASS route_setup_func_slow    setup func slow: worst 0.155 ns, total 0.000 ns, 0 ends
    PASS route_hold_func_fast     hold func fast: worst 0.106 ns, total 0.000 ns, 0 ends
    PASS route_setup_shift_slow   setup shift slow: worst 10.945 ns, total 0.000 ns, 0 ends
    check_route: PASS

=========================================  ============  ============
figure                                     release 1.3   release 1.4
=========================================  ============  ============
start (cells, share of the core)           61.83 %       61.93 %
placed, with the spares                    66.9 %        67.0 %
routed (route step, with the memories)     70.7 %        71.5 %
setup, func, slow (project's check)        --            +0.155 ns
hold, fast (project's check)               --            +0.106 ns
spare reach                                99 um         100 um
=========================================  ============  ============

Of the controller's 502 cells, 500 lie in its strip; repair moved two.
Every check of the floorplan passed: outline, pin sides and layers,
macro count, orientation, columns and sides as in release 1.3, keep-outs,
scan chains (13,631 flops in eight chains of 1,703 and 1,704).

What was not checked here
-------------------------

Sign-off, power at three loads and the views of this layout are in run
record 027. The synthesis figures of the first RTL were read from builds
that ran before the review's fixes; they were not repeated.
