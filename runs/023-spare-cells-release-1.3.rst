Spare cells, and make signoff for release 1.3
=============================================

Release 1.3 adds spare cells to release 1.2, so that a fault found once
the block is in a chip can be fixed in the metal layers alone. The RTL,
the synthesis and the placement of the netlist are those of release 1.2.

The set
-------

A cluster holds what a late fix of this design most often needs. A missing
term in a next state or in a counter's enable takes NAND, NOR and the
inverting AND-OR (``sg13g2_a21oi_1``); a counter bit takes an XOR; a
register field that must hold takes a mux; a wrong polarity or constant
takes an inverter; a long branch takes a buffer; a missing state bit takes
a Q-only scan flop with reset. ``flow/spare_access.tcl`` and the patch
script of record 024 count on the same kinds.

====================  ======  ====================================
kind                  cells   in
====================  ======  ====================================
``sg13g2_nand2_1``    356     every cluster, two
``sg13g2_nor2_1``     356     every cluster, two
``sg13g2_inv_1``      356     every cluster, two
``sg13g2_a21oi_1``    178     every cluster
``sg13g2_xor2_1``     178     every cluster
``sg13g2_buf_2``      178     every cluster
``sg13g2_mux2_1``     89      clusters at or above the median density
``sg13g2_sdfrbpq_1``  89      clusters at or above the median density
====================  ======  ====================================

The 1,780 spares take 20,185 um2, 1.02 % of the standard cells' area, in
178 clusters, with 445 tie cells of 3,230 um2 (one for eight inputs, the
library's fanout limit). ``flow/spares.tcl`` lays a grid of 140 um tiles
over the core and puts a cluster at the free point nearest each tile's
centre, outside the memory columns with their channels and halos (grown by
25 um) and the placement blockages. Tiles whose cell area is at or above
the median get the mux and the flop as well, so the flops and muxes sit in
the slices, the engines, the gather and the correction pipeline, where
registers are dense. The floorplan check samples every 10 um along every
third row outside the memory columns: no point is farther than 98 um from
a cluster (26,516 points). (Correction, run record 025: 98 um was printed
on the trial layout with the spares put in after global placement; on the
released layout the check prints 99 um.) The DOUT registers in the channels between
facing memories are out of reach, as the channels hold no spares.

Every input is tied low. A spare flop's clock, data, scan input and scan
enable are tied low, and so is its reset, so it sits in reset and never
toggles. The spares and their ties are ``dont_touch``. Spare flops are in
no scan chain, and the gated share and the scan shift count them apart.

Where they go in
----------------

Three places were tried, each taken through the timing ECO and judged by
sign-off's power check at three loads (``--only power``, each with its own
``--out``):

==============================  =========  ==========  =======  =======  ======================
spares put in                   full (mW)  partial     idle     tree     setup / hold (flow)
==============================  =========  ==========  =======  =======  ======================
none (release 1.2, record 021)  29.081     68.1 %      2.8 %    15.8     +0.138 / +0.107
after global placement          29.807     68.8 %      2.9 %    16.5     +0.157 / +0.109
after detailed placement        29.115     68.1 %      2.8 %    16.0     +0.173 / +0.106
after the clock tree            28.971     67.9 %      2.9 %    15.8     +0.180 / +0.108
==============================  =========  ==========  =======  =======  ======================

Full, partial and idle are standard-cell power. Tree is the flow's power
estimate of the clock network at the clock tree stage (default activity,
mW), which follows the full-load difference. Put in after global
placement, the spares moved cells aside when legalized, and the tree came
out with more large buffers (135 ``sg13g2_buf_16`` and 192 ``buf_8``
against 107 and 133): 0.726 mW more at full load, over release 1.2's
figure. Put into free sites after detailed placement, with every placed
cell held, the placement was release 1.2's, but the tree's own cells went
to other sites and the full load stayed 0.034 mW over. Put in after the
tree and its repair, again into free sites with every other cell held,
placement and tree are release 1.2's exactly (latency 2,146 to 2,519 ps,
3,371 buffers) and only routing sees the spares. That is the release's
flow.

make signoff
------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran as one
command on a fresh clone of commit c6c5918, with ``build/`` and ``HOME``
empty folders. Its finished DEF has the same SHA-256 as the build of the
same content in the project's own folder (4222540c...), which
``eco/release.sha256`` records for the metal-only stage.

It rebuilt the design from the RTL to GDS with the timing ECO and ran the
whole sign-off with the kit's extra DRC rules, in 87 minutes::

    PASS  bench        16 of 16 items passed, 110 s
    PASS  placement    3 of 3 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  slack        30 of 30 items passed, 623 s
    PASS  lvs          12 of 12 items passed, 1242 s
    PASS  power        4 of 4 items passed, 1674 s
    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  ir           2 of 2 items passed, 2256 s
    PASS  mutants      2 of 2 items passed, 2716 s
    PASS  drc          3 of 3 items passed, 4776 s
    SIGNOFF PASS evp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.181 ns (func, slow corner) and +11.09 ns in shift; hold
+0.108 ns (fast corner). The DRC deck found nothing with the extra rules;
density was not checked. IR drop is 0.111 % on VDD and 0.094 % on VSS.
Coverage is 98.8 % of lines and 97.5 % of branches, and every mutant was
caught, 30 of 30 and 20 of 20. Cells take 2,139,827 um2 with the spares,
70.7 % of the core with the memories. The lock check is not applicable in
a clone outside the project's folder; ``signoff lock`` in the project
compares the locked files.

``make signoff`` then ran the project's checks and stopped at the floorplan
check: it still counted the spares in the placed layout, and the spares
now go in after the clock tree (2 misses: no spares, no reach). Commit
c0882ac takes the spares from the layout after the tree. With it, the
project's checks ran again in the same clone on the same build, nothing
rebuilt, and passed: routed timing and router DRC (setup +0.180 ns, hold
+0.108 ns, 0 violations), the floorplan (61.83 % at the start, 66.9 % placed
with the spares, 1,780 spares within 99 um of every point, as record 025
corrects), the gated share
(99.9 %, 13,554 of 13,564, the 89 spare flops apart), the four-state reset,
band utilization, the clock report, the views, scan shift through all
eight chains (13,564 flops) and power at three loads:

::

    workload  standard cells   28.971 mW (total 29.016, macros 0.045, pads 0.000)
    idle      standard cells    0.827 mW (total 0.829, macros 0.002, pads 0.000)
    partial   standard cells   19.681 mW (total 19.685, macros 0.004, pads 0.000)
    PASS idle: 2.9 % of full load (limit 12 %)
    PASS partial: 67.9 % of full load (limit 70 %)
    spares, leakage alone  2225  0.0003  0.0003  0.0003

``--record`` wrote ``runs/signoff.csv``. Sign-off's ``--release`` run on the same layout (``signoff run
signoff/evp.toml --release -j 2``, with its own ``--out``) ended in SIGNOFF
PASS, with the record check 18 of 18. It plays the locked bench alone: 28
of 30 and 19 of 20 mutants caught, within the bars, coverage 98.8 % and
97.5 %. A first start of it was stopped while the whole run of record 024
needed the memory.

Rebuilds of the earlier releases
--------------------------------

Each earlier release was cloned at its commit and rebuilt through the
timing ECO with ``make eco check-eco THREADS=8``:

=======  =======  ==============================================================
release  commit   result
=======  =======  ==============================================================
1.2      16d1fca  finished DEF byte for byte the release's (SHA-256 2ec87724...)
1.1      2181c12  routed setup +0.113 ns, hold +0.101 ns, 0 router violations, as
                  record 018
1.0      c9627af  routed setup +0.149 ns, hold +0.103 ns, 0 router violations, as
                  record 014
=======  =======  ==============================================================

Not checked: metal density (no fill), and the spares' own timing, which
has none while they are tied.
