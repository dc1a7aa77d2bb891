Well spacing at the memories, hold margin and the timing ECO
============================================================

These runs took the layout to a clean DRC, put the hold margin back where
routing had eaten it, and added a timing ECO on the finished layout. Runs 1
and 2 placed and routed the synthesized netlist of the twelfth run of
record 006, so they compare with it directly. Run 3 took the reworked RTL of
the front end, gather and engines from synthesis. All ran on 4 threads in
``build/flowc``.

NW.b1 above two memories
------------------------

Sign-off's DRC of the twelfth run found two markers of one rule, across the
whole width of the lowest table bank in each column::

    fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
    (different net) is 1.8 um' at (2132.24, 1132.83) in evp, (308.64, 1132.83) in evp

Both banks are flipped, so their pin edge faces up. The kit's memories draw
NWell 0.225 um past that edge, and a standard cell draws it 0.39 um past
the supply side of its row. The rows were cut with the tool's default
clearance of 2 um, so the first row above each bank started 2.16 um from
its edge. That row was flipped too, with its NWell at the bottom, which
left 1.565 um of PWell (1132.045 to 1133.61 um). Above the other two
flipped banks the first row has its ground rail at the bottom, so they
passed by chance. Beside the memories the rows started 2.08 um away, and
the cells' NWell, 0.24 um past their sides, left 1.84 um, also by chance.

``flow/rows.tcl`` now cuts the rows 2.5 um from a memory's top and bottom
and 2.1 um from its sides (1.8 + 0.225 + 0.39 and 1.8 + 0.24, rounded up).
That removes the first row above each of the four flipped table banks and
one site at the memory end of the rows beside them, 8,793 sites in all
(0.5 %). Sign-off's DRC then passed every table, wells included, on the
GDS of run 2 and of three ECO layouts below.

Hold margin
-----------

The flow's repairs aim 0.1 ns past the hold constraints on estimated wires.
On the twelfth run, extracted with minimum RC at the fast corner, 95
endpoints were left under 0.1 ns, down to 0.016 ns. Nearly all were
registers that take an input port (``scan_in``, ``adc_data`` of slices 40 to
47, ``s_axil_wdata``), with a few scan inputs behind ``config_core`` and
one path from the fabric registers to the core.

A margin of 0.2 ns everywhere (run 1) cleared them, with the worst hold at
0.127 ns, but it took 11,457 hold buffers at the clock tree and 700 at
global routing, against 1,601 and 245, where only 95 endpoints had been
short of the margin. Run 2 keeps the margin at 0.1 ns and gives 833 clock
pins a hold uncertainty of 0.15 ns in the flow's constraints alone
(``flow/cts_post.tcl``): the registers that an input port reaches through
buffers, and the FIFO's write port, which had its own entry before. That
took 2,282 and 242 hold buffers and left 0.076 ns.

The first run of the new RTL with that setting (in the main build folder)
met hold by 0.045 ns into the byte mask of two uniformity banks, whose
clocks run 0.3 ns early. Every memory clock pin now takes the same
uncertainty, 843 pins in all, and run 3 left 0.126 ns or more at every
memory input.

Timing ECO
----------

``flow/eco.tcl`` runs as the flow variant ``eco`` on the finished layout.
It removes the fill and then, twice, extracts both corners with the rules
of ``make check-route``, repairs setup (aiming 0.1 ns past zero) and hold
(0.05 ns), legalizes the new and resized cells alone, clears the wires of
every net whose pins changed or moved, and routes again. It ends with fill,
the flow's final report and the GDS merge. ``tools/flow.mk`` has the rules
for ``evp_eco.gds``, ``evp_eco.def`` and the timing and router checks under
``eco/route_check``.

The flow's own repair at global routing reads the misses of run 2 as met
by 0.2 ns, where extraction after routing finds -0.955 ns. They sit on
long wires from small drivers between the peak search and dispatch, and
only a repair on extracted wires sees how slow those are. On run 2 the
first round closed them with 67 resized cells and 130 hold buffers::

    extracted setup_wns -0.9554 setup_tns -10.1637 setup_failing 56 hold_wns 0.0759 ...
    repaired  setup_wns 0.0004 setup_tns 0.0000 setup_failing 0 hold_wns 0.0990 ...
    round 1 touched_nets 472 wires_removed 143
    extracted setup_wns -0.0744 setup_tns -0.2372 setup_failing 6 hold_wns 0.1001 ...

Routing the changed nets again cost 0.07 ns on the worst path, and 0.14 ns
in a single round that aimed 0.05 ns past zero, so a second round mends
what the first one left. The setup margin came from sign-off. With one
round and none it read -0.013 ns, with two rounds -0.011 ns, and on run 3
with a margin of 0.03 ns -0.041 ns. That last miss runs from
``u_gather.row_stage_row[0]`` through a ``nor2_1`` and a ``buf_2`` that
switch with 1 ns slews, where sign-off reads 0.07 ns more than the flow's
extraction. With 0.1 ns sign-off passed on run 3::

    extracted setup_wns -0.9206 setup_tns -11.2508 setup_failing 42 hold_wns 0.0591 ...
    repaired  setup_wns 0.0994 setup_tns 0.0000 setup_failing 0 hold_wns 0.1045 ...
    extracted setup_wns -0.0384 setup_tns -0.0384 setup_failing 1 hold_wns 0.1052 ...
    final     setup_wns 0.0770 setup_tns 0.0000 setup_failing 0 hold_wns 0.1049 ...

    PASS  slack        30 of 30 items passed, 330 s
    figures: period_ns=6.25 setup_slack_ns=0.062048 hold_slack_ns=0.048426

Sign-off reads hold lower than the flow's check on some peak-search
registers of run 3 (0.049 ns against 0.105 ns at the worst), so its hold
margin after the ECO is 0.05 ns, not 0.1 ns.

Results
-------

Flow figures are ``make check-route`` or its ECO twin, at the slow corner
for setup and the fast one for hold, in mode ``func``. Sign-off figures
(SO) are from ``signoff run --only`` on a copy of ``signoff/evp.toml``
whose files point at the run. Times are the make call's wall time on 4
threads. The router's check found no violation and no unrouted net on
every layout.

============================ ============== =============== =============== ======== ============ ===========
run                          hold buffers   setup ns        hold ns         overflow DRC, LVS     time
                             (tree, GR) or  (ends)                          (edges)
                             ECO changes
============================ ============== =============== =============== ======== ============ ===========
006 run 12                   1,601, 245     -0.990 (41),    +0.016,         2        NW.b1 2      2:35 on 8
                                            SO -0.991 (40)  SO +0.023                markers (SO) threads
1: rows cut, margin 0.2      11,457, 700    -1.006 (58)     +0.127          0        not run      3:38
2: rows cut, 0.15 ns at      2,282, 242     -0.955 (56),    +0.076,         0        DRC pass     2:40 from
833 pins                                    SO -0.933 (49)  SO +0.057                (SO)         the tree
ECO on 2, one round, setup   130 hold       -0.035 (1),     +0.100,         unread   DRC pass     1:38
margin 0                     buffers, 74    SO -0.013 (2)   SO +0.072                (SO)
                             resized
ECO on 2, two rounds,        145, 86        0.000 (0),      +0.100,         unread   DRC pass     2:01
setup margin 0                              SO -0.011 (2)   SO +0.072                (SO)
3: new RTL, 0.15 ns at       2,081, 561     -0.921 (42)     +0.059          0        not run      3:29 from
843 pins                                                                                          synthesis
ECO on 3, two rounds,        191, 83        +0.030 (0),     +0.105,         unread   both pass    1:44
setup margin 0.03                           SO -0.041 (2)   SO +0.049                (SO)
ECO on 3, two rounds,        186, 125       +0.077 (0),     +0.105,         unread   not run      2:08
setup margin 0.1                            SO +0.062       SO +0.048
============================ ============== =============== =============== ======== ============ ===========

Cell and memory area was 2,751,128 um2 in run 12, 2,749,226 um2 in run 2
and 2,798,886 um2 in run 3, 66 % of the core each time. The global-route
overflow of 0 to 2 edges is over the reserved capacity only (``all have
free tracks``), at the foot of the engine strip near x = 1,400 um, and
detailed routing closed in every run. The ECO's incremental global routes
were not counted in every run. In the last one the first round left 11
edges over the reserve, again with free tracks, and detailed routing
closed there too.

Not checked
-----------

Sign-off's DRC, LVS and routing checks were not run on the last ECO
layout (setup margin 0.1 ns). They passed on the one before it, which
differs only in the cells that the repair changed. Equivalence of the ECO's
netlist with the RTL was not run, nor sign-off's IR drop and power on any
of these layouts. Why sign-off reads some high-slew setup paths slower and
some peak-search hold paths faster than the flow's check was not traced.
