Integration notes
=================

Forecastle-EVP is delivered as one hard macro, ``evp``, placed between the
photomultiplier ADC array and the acquisition DMA of the detector-head SoC.
Ports and registers are in the interface specification, and the behaviour
behind them in the specification.

Unless a paragraph says otherwise, the figures come from the layout of
release 1.3, which ``make signoff`` built from a clean checkout of commit
c6c5918 and which passed the whole sign-off there (run record 023; the
layout after the timing ECO, ``evp_eco.def``). ``make signoff`` on commit
1d8469e built the same DEF again and passed as one command (run record
025). Release 1.3.1 changes that
layout in the metal layers alone (run record 024). Pin positions were read from its DEF with
``scripts/pin_summary.py``, and the clock figures were measured on it with
``make clock-report``.

Outline and pins
----------------

The block is 2545.92 x 1697.22 um, a 3:2 rectangle, with its origin at the
lower left corner. All 971 signal pins sit on the south, north and west
edges, and the east edge has none. Every signal pin is a 0.20 um wide shape
that reaches 0.72 um into the block from its edge.

=====  =======  ====  ======================  =====================================
edge   layer    pins  span (um)               contents, in order along the edge
=====  =======  ====  ======================  =====================================
south  Metal2   769   x = 11.52 to 2534.40    ``adc_data[0]`` to ``adc_data[767]``
                                              west to east, ``adc_strobe`` at
                                              x = 1272.96
north  Metal2   114   x = 617.76 to 816.48    ``s_axil_*``, west of the centre
north  Metal2   66    x = 1541.76 to 1739.52  ``m_axis_tdata[0]`` to ``[63]``, then
                                              ``m_axis_tvalid`` and
                                              ``m_axis_tready``
west   Metal3   22    y = 737.10 to 1160.46   scan, test, resets and clocks, 20.16
                                              um apart
=====  =======  ====  ======================  =====================================

The sample bus follows the channel slices, twelve bits under each of the 64
slice columns. Neighbouring bits are 3.29 um apart on average (3.36 or
2.88 um, on the Metal2 track grid), and ``adc_strobe`` sits between bits
383 and 384, 1.44 um from each. The ADC array should therefore abut the
south edge with its outputs in the same order. On the north edge the register port
pins follow the order of the interface specification's list
(``awaddr``, ``awvalid``, ``awready``, ``wdata`` and so on to ``rready``),
each bus with bit 0 at its west end, about 1.76 um apart. The stream pins
are about 3.04 um apart.

The west pins, from south to north, are ``scan_in[0]``, ``scan_out[0]`` and
so on to ``scan_out[3]``, then ``scan_en``, ``test_mode``, ``core_rst_n``,
``core_clk`` (y = 958.86 um), ``fabric_clk`` (y = 979.02 um),
``fabric_rst_n``, and ``scan_in[4]``, ``scan_out[4]`` and so on to
``scan_out[7]``.

Keep-outs
---------

The block's wiring and supply grid take every layer from Metal1 to
TopMetal1. Signals are routed on Metal2 to Metal5, and the block's own
wires come within 0.5 um of the outline on the north, south and west edges
and within 7 um on the east edge. The supply grid is the Metal1 rails,
Metal5 and TopMetal1. The chip must therefore route nothing of its own on
Metal1 to TopMetal1 over the block, and its wires outside must keep the
layers' normal spacing from the outline. TopMetal2 is the chip's alone,
since the block draws nothing on it.

No cell of the block is placed within 10.08 um of its east and west edges
or within 11.34 um of its north and south edges, so the chip's own cells
may be placed up to the outline.

Fill and density
----------------

The block is delivered without fill. Its GDS holds no shape on the kit's
fill datatypes (the release 1.2 GDS was read for them), and the kit's
density rules, which are windows over the whole chip, were run on no
layout of the block. The chip's fill and its density check therefore cover
the block's area as part of the chip.

The LEF abstract closes Metal1 to Metal5 over the whole outline, but for
the pins and their spacing, and has no obstruction on TopMetal1 and
TopMetal2. A fill step that follows the abstract puts no metal fill into
the block on Metal1 to Metal5, and may fill TopMetal1 between the supply
straps, keeping the layer's spacing to them, and TopMetal2 anywhere. The
abstract says nothing of Activ and GatPoly, so a fill of those layers must
run on the merged GDS, where the block's own shapes keep it out of the
cells, or leave the block's outline empty.

Supplies
--------

The block has one supply pair, VDD and VSS, with no power switch and no
second domain. Its supply pins are its TopMetal1 straps, which run up the
whole core (y = 10.7 to 1686.5 um):

====  ======  =========  ===========  =======================================
net   straps  width      pitch        centres
====  ======  =========  ===========  =======================================
VSS   33      3.6 um     75.6 um      x = 47.88 um, then every 75.6 um up
                                      to 2467.08 um
VDD   33      3.6 um     75.6 um      x = 54.48 um, then every 75.6 um up
                                      to 2473.68 um
====  ======  =========  ===========  =======================================

The chip feeds the block from its TopMetal2 straps, with vias down to the
block's straps of the same net wherever the two cross. We measured the
block's static IR drop for a chip grid of horizontal TopMetal2 straps that
alternate VDD and VSS, each net every 200 um, with VDD at 100 um from the
die's bottom edge and every 200 um above, and VSS 100 um above each VDD
line. That gives 264 feed points a rail (``scripts/supply_feeds.py`` writes
them from the finished layout, ``make feeds``). Sign-off's IR check with
those feeds (run record 023) found:

====  ===========  ===========  ==========================
rail  drop         drop (mV)    limit
====  ===========  ===========  ==========================
VDD   0.111 %      1.34         3 %
VSS   0.094 %      1.13         3 %
====  ===========  ===========  ==========================

The 3 % limit is the block's share of the drop. The chip's own drop from
its pads to the crossings adds to it. A chip grid with a coarser TopMetal2
pitch, or one that misses some of the block's straps, needs the drop
measured again with its own crossings. For sizing the chip's grid, the
block drew 29.0 mW at the typical corner in the sustained workload (run
record 023), about 24 mA, without glitch power, which that run did not
count.

The chip's TopMetal2 straps over the block must keep the kit's rule TM2.bR
among themselves: two TopMetal2 lines must be at least 5 um apart where one
of them is wider than 5 um and they run side by side for more than 50 um.
The block has no TopMetal2 shape for the rule to measure against, so only
the chip's own straps and rings can break it. The grid assumed above keeps
its lines 100 um apart.

Clocks
------

``core_clk`` runs at 6.25 ns (160 MHz). ``fabric_clk`` must be ``core_clk``
divided by two in the chip, with its rising edges aligned to those of
``core_clk`` at the block's pins. The block times every path between the two
clocks as a single-cycle path and has no synchronizer between them. It was
timed with this clock uncertainty, so the jitter that the chip delivers at
each clock pin must fit inside it:

===========================  ========  ========
clocks                       setup     hold
===========================  ========  ========
``core_clk``                 0.19 ns   0.05 ns
``fabric_clk``               0.375 ns  0.05 ns
between the two clocks       0.375 ns  0.05 ns
===========================  ========  ========

On top of that every delay is derated by 5 % early and late.

The insertion delay is the clock's arrival at a sink after its edge at the
block's pin. Each arrival below is taken midway between the early and late
arrival, which removes the derate, and it is the arrival that the port
budgets count from. Skew is the spread of the registers' arrivals.

==========  ======  =========  ===========================  =======  ===========================  ==========
clock       corner  registers  registers' arrival (ns)      skew     memories' arrival (ns)       worst slew
                               min, mean, max               (ns)     min, mean, max               (ns)
==========  ======  =========  ===========================  =======  ===========================  ==========
core_clk    slow    13,218     2.123, 2.233, 2.404          0.282    1.886, 1.921, 1.994 (10)     0.181
core_clk    fast    13,218     0.891, 0.970, 1.050          0.159    0.795, 0.813, 0.856 (10)     0.115
fabric_clk  slow    346        1.633, 1.704, 1.749          0.117    1.375 (2)                    0.159
fabric_clk  fast    346        0.729, 0.764, 0.786          0.057    0.616 (2)                    0.092
==========  ======  =========  ===========================  =======  ===========================  ==========

The memories' clock pins on ``core_clk`` are those of the eight table banks
and the FIFO's two write ports, and on ``fabric_clk`` the FIFO's two read
ports. They are clocked 0.15 to 0.35 ns ahead of the registers on purpose,
because the memories' clock-to-output time takes most of the core cycle.
The worst slew is over every pin of the tree, buffers and gates included,
and both clocks find it at the input of one of the tree's buffers. These
figures come from the flow's extraction. Sign-off's own report, with its
own definitions and extraction, gives 2.23 ns of latency and 0.339 ns of
skew for ``core_clk`` at the slow corner (run record 023).

The release 1.4 candidate has a tree of its own (run record 034, the
flow's extraction of its finished layout): at the slow corner the
registers of ``core_clk`` at 2.275, 2.427 and 2.532 ns (skew 0.257 ns) and
its memories at 2.038 to 2.213 ns, those of ``fabric_clk`` at 1.476, 1.542
and 1.624 ns and its memories at 1.194 ns; at the fast corner 0.943, 1.076
and 1.135 ns, and 0.658, 0.696 and 0.727 ns. A chip built with release 1.4
takes these in place of the table above.

The chip's clock tree should treat each clock pin of the block as a sink
with the mean insertion delay above, so that the block's registers and
the registers of its neighbours see the same edge. The two pins need not
have equal delays from the chip's clock source, only aligned edges at the
block. On the flow's extraction the paths between the two clocks have this
slack, each direction named by its launching and its capturing clock:

=============================================  ==============  ==============  ==============  ==============
paths                                          1.3.1 setup,    1.3.1 hold,     1.4 candidate   1.4 candidate
                                               slow corner     fast corner     setup, slow     hold, fast
=============================================  ==============  ==============  ==============  ==============
launched on ``core_clk``, caught on            1.234 ns        0.315 ns        0.616 ns        0.471 ns
``fabric_clk``
launched on ``fabric_clk``, caught on          0.988 ns        0.292 ns        0.367 ns        0.244 ns
``core_clk``
=============================================  ==============  ==============  ==============  ==============

An edge of ``fabric_clk`` that reaches its pin late by some offset gives
the offset to the paths caught on ``fabric_clk`` as setup slack and takes
it from their hold, and takes it from the setup of the paths launched on
``fabric_clk``. An early edge does the opposite. A late edge is thus bounded
by the hold of the first row and the setup of the second, and an early one
by the setup of the first row and the hold of the second. For release 1.3.1
``fabric_clk`` must reach its pin no more than 0.29 ns before and no more
than 0.31 ns after ``core_clk`` reaches its pin. For the release 1.4
candidate the bounds are 0.24 ns before and 0.36 ns after: the paths
launched on ``fabric_clk`` and caught on ``core_clk`` set both sides, the
early one by their hold of 0.244 ns and the late one by their setup of
0.367 ns. Sign-off timed the block with no
offset at all, and it read the hold slack of some paths up to 0.06 ns lower
than the flow's check (run record 008), so the chip should keep the two
edges well inside that window.

Port budgets
------------

Every budget is the delay outside the block, counted from the clock edge at
the block's register whose arrival is nearest the clock's mean (the table
above). Each input is taken as driven by ``sg13g2_buf_4``, and each pin as
loaded with 10 fF. Sign-off closed the block to these budgets in both modes,
with a port skew of 0.111 ns in its report (run record 023).

========================================  ==========  =======  =======  =====================================
ports                                     clock       max      min      note
========================================  ==========  =======  =======  =====================================
``adc_data``, ``adc_strobe`` (in)         core_clk    2.5 ns   0.0 ns   abutting neighbour
``s_axil_*`` inputs                       fabric_clk  6.8 ns   0.0 ns
``s_axil_*`` outputs                      fabric_clk  6.8 ns   0.0 ns
``m_axis_tdata``, ``m_axis_tvalid``       fabric_clk  3.1 ns   0.0 ns
``m_axis_tready`` (in)                    fabric_clk  3.1 ns   0.0 ns   assumed, as the Statement of Work
                                                                        gives no budget for it
``scan_en``, ``scan_in``, ``scan_out``    core_clk    1.0 ns   0.0 ns   static in functional operation
``core_rst_n``                            none        6.25 ns           pin to synchronizer, no hold check
``fabric_rst_n``                          none        12.5 ns           pin to synchronizer, no hold check
``test_mode``                                                           held at 0
========================================  ==========  =======  =======  =====================================

For an input the maximum is the latest time after that edge at which the
data may reach the pin, and for an output it is the time that the path
outside needs before the next edge. For example, the DMA's register that
takes ``m_axis_tdata`` has 3.1 ns for its wire and setup time, if it is
clocked at the same time as the block's registers. A minimum of 0.0 ns
means that the block's hold was closed with every input changing no
earlier than that edge, and with the register outside needing no hold time
beyond its own wire delay. In mode ``shift`` every port has 10 ns in and
out of the 50 ns test cycle.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may assert and
release at any time against the clocks. Each has its own two-flop
synchronizer inside the block, and the internal reset both asserts and
releases on the clock, so the clock of its domain must run while a reset is
held. The internal core reset rises just after the second rising edge of
``core_clk`` at which the pin is seen low and falls just after the second
edge at which it is seen high. Each reset must be held low for at least 8
core cycles (4 fabric cycles, 50 ns), alone or with the other one.

.. list-table::
   :header-rows: 1

   * - ports
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
     - both
   * - ``adc_data``, ``adc_strobe``
     - samples and strobes are ignored
     - no new event starts, and acquisition is disabled until ``ACQ_ENABLE``
       is written again; a window in flight integrates the samples
     - samples are ignored
   * - ``s_axil_*``
     - the port works, and an access to a core register or table ends in
       SLVERR with no effect
     - every ready and valid output is low and no transfer is accepted
     - every ready and valid output is low
   * - ``m_axis_*``
     - the FIFO is emptied, and a word already presented stays until it is
       taken
     - the stream output is cleared and no transfer completes; words that
       reach the FIFO are dropped and counted in ``FIFO_DROPS``
     - the stream output is cleared

A core reset clears the slices, the event pipeline, the counters, the LFSR
and the timestamp, and keeps the configuration and the tables. Acquisition
then starts again on its own if ``ACQ_ENABLE`` is set, after the baseline
settles. A fabric reset clears the configuration, the register port, the
FIFO and the stream output, and keeps the tables. An access may come in the
first cycle after either reset ends. A core access whose deciding edge, the
fabric edge after the one that accepts it, finds the internal core reset
still high ends with SLVERR and no effect (specification, Clocks, resets
and modes).
Software can read whether the core is in reset in ``STATUS`` bit 0.

Test
----

Every one of the 13,564 flip-flops is a scan flop (``sg13g2_sdfrbpq_1``, or
``sg13g2_sdfrbpq_2`` where timing repair sized it up) in
one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by placement, core flops first and fabric flops last, so that a
chain changes clock at most once. Each reset synchronizer's first stage
sits right ahead of its second stage in its chain.

=======  ======  =====================================
chains   flops   lockup latch
=======  ======  =====================================
0 to 3   1,696   none
4 to 6   1,695   none
7        1,695   one (``scan_lockup_7_0``), where the chain passes
                 from ``core_clk`` to ``fabric_clk`` flops
=======  ======  =====================================

The release 1.4 candidate has 13,644 flops, in chains of 1,706 (0 to 3)
and 1,705 (4 to 7), with its lockup latch in chain 7 as well, and a chip
built with it takes those lengths. The lengths come from ``make scan`` on
the routed netlist of the signed-off layout (``SCAN_NETLIST`` set to the
timing ECO's netlist). It shifts a
walking one and a pattern through every chain, and it ended in
``SCAN PASS``. To shift, both clock ports carry the same
20 MHz test clock in phase, ``scan_en`` and ``test_mode`` are 1, and both
resets are held high. ``test_mode`` bypasses the reset synchronizers, so in
test the reset pins drive the internal resets directly. Every clock gate
takes ``scan_en`` as its test enable and is open while shifting. The last
flop of each chain reaches its ``scan_out`` through an AND with ``scan_en``
and a buffer, so the pins stay low in functional operation. ``scan_en`` and
``test_mode`` must be 0 in functional operation.

The memories are not in the chains. While ``scan_en`` or ``test_mode`` is
1, every memory enable is held low inside the block, so no shift or capture
writes or reads a memory. ``A_DLY`` and ``B_DLY`` are tied to 1.

Memory self-test
----------------

From release 1.4 the chip tests the ten memories through the register port,
in functional operation, on its own clocks and with no test pin. The
procedure, the registers and every outcome are in the interface
specification (Memory self-test). In short, software stops acquisition,
waits for the FIFO and the stream to empty, writes 1 to ``MBIST_CONTROL``
and polls it until ``BUSY`` reads 0. A whole test takes 92,163 core cycles,
576 us at 160 MHz. ``MBIST_FAILS`` then holds one bit per memory and
``MBIST_FIRST`` the first failure's memory, address and lowest failing bit.

The test is March C- with a solid and then a checkerboard background, on
every word and bit. It finds stuck-at, transition and address decoder
faults, and coupling faults between words and between neighbouring bits of
a word. It does not find data retention faults, and the specification
lists the other kinds that it misses. The FIFO halves are tested through
the ports that the function uses, written on ``core_clk`` and read on
``fabric_clk``.

A test that has started leaves the tables undefined, also when a core
reset stops it. Software loads every table word again before it sets
``ACQ_ENABLE``. The FIFO needs nothing, since the test leaves it empty and
its words are written before they are read. A start is refused with SLVERR
while acquisition runs, within 7 core cycles of ``ACQ_ENABLE`` being
cleared, or while an event is on its way out, and software then tries again.

Area and views
--------------

The finished layout of release 1.3 holds 148,339 standard cells of
2,139,827 um2, fill and decoupling cells left out and the spares with their
ties in, beside the memories' 848,655 um2, so cells and memories take
70.7 % of the core (run record 023). The netlist started at 61.83 % after
the scan swap (run record 020) and placed at 66.4 %, 66.9 % with the spares.
Release 1.3.1 adds no cell. The release 1.4 candidate's finished layout
holds 148,085 standard cells of 2,133,459 um2, so cells and memories take
70.5 % of the core; its netlist started at 61.95 % and placed at 66.9 % with
the spares (run record 034).

``make views`` writes the hand-off views from the layout after the timing
ECO: the GDS, the LEF abstract, the netlist without fill, the parasitics
of each corner, the constraints of both modes, and a Liberty timing model at
each corner (``evp_slow.lib``, ``evp_typ.lib``, ``evp_fast.lib``). Each
model is written in a session with only its own corner loaded, because with
several loaded the fast model took the slow corner's figures, and from the
functional constraints without the clock ports' driving cell, which the
chip's own driver replaces. The models time the ports against the clock
pins with the block's tree inside, so the insertion delays above are part
of their arcs. ``scripts/check_views.py`` holds the 971 signal pins of the
LEF, the netlist and each model to one set with their directions, and the
LEF's size to the die.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the block carries 1,780 spare cells (20,185 um2, 1.02 %
of the standard cells' area) in 178 clusters, with 445 tie cells of their
own (3,230 um2); the layout picture marks each cluster. Every point of the
standard-cell area outside the memory columns lies within 99 um of a
cluster (the floorplan check of run record 025). Spare instances are named ``spare_c<NNN>_...``.

====================  =====  ===========================================
kind                  count  for
====================  =====  ===========================================
``sg13g2_nand2_1``    356    missing terms in a next state or an enable
``sg13g2_nor2_1``     356    the same, and OR through an inverter
``sg13g2_inv_1``      356    polarity, constants, a flop's reset held off
``sg13g2_a21oi_1``    178    AND-OR terms
``sg13g2_xor2_1``     178    counter bits
``sg13g2_buf_2``      178    long branches
``sg13g2_mux2_1``     89     register fields that must hold
``sg13g2_sdfrbpq_1``  89     missing state bits
====================  =====  ===========================================

Muxes and flops sit in the denser half of the clusters, over the slices,
the engines, the gather, the correction pipeline and the register block.
Every spare input is tied low, a spare flop included: its clock is tied
off and its reset held, so it never toggles, and the spares draw 0.3 uW of
leakage. Spares are ``dont_touch`` and in no scan chain. The hand-off
netlist, SPEF and GDS contain them; the LEF and the Liberty models are
unchanged by them.

A fix of a released layout is made in the metal layers alone with ``make
metal-eco`` (README). It uses free spares, rewires their pins, and routes
the changed nets on Metal1 to Metal5 with every other wire held. It alters
the masks of Metal1 to Metal5 and Via1 to Via4 at most, and keeps every
base layer (wells, active, poly, implants and contacts) and TopVia1,
TopMetal1, TopVia2 and TopMetal2. A spare flop that a fix uses is clocked
from the nearest leaf of its clock that has room under the fanout limit of
8, and stays out of the scan chains. Of the spares of release 1.3, 129
have a pin that the routed wiring covers, outputs nearly all, and the
stage leaves them aside (run record 024). In the release 1.4 candidate's
layout before the mends of run record 032, 166 did (run record 031); the
present layout was not counted.

Release 1.3.1 is such a fix of release 1.3, for the design review's
finding A13: 22 spares, 53 rerouted nets. Its GDS differs from release
1.3's on Metal2 to Metal5 and Via1 to Via4 alone (``scripts/gds_layer_diff.py``,
an XOR of every layer of the two files): Metal1, every base layer and the
top metals are the same, so a chip that already has release 1.3's base
masks needs new Metal2 to Metal5 and Via1 to Via4 masks only.

Corners
-------

The block was timed at a slow and a fast corner, with power at the typical
one. The kit has no memory view at -40 C, so the fast corner pairs the
standard cells at 1.32 V and -40 C with the memories' 1.32 V, -55 C view.
The chip should time the block with the same pairing.

=======  ====================  ====================  ==========================
corner   standard cells        memories              use
=======  ====================  ====================  ==========================
slow     1.08 V, 125 C         1.08 V, 125 C         setup
typical  1.20 V, 25 C          1.20 V, 25 C          power, and timed by sign-off
fast     1.32 V, -40 C         1.32 V, -55 C         hold
=======  ====================  ====================  ==========================

What was not checked
--------------------

The inside of the memories is a black box in DRC and LVS, which check only
their outlines and pins.

The whole sign-off of run records 023 and 024 ran the kit's main and extra DRC
rules and found nothing; metal density was not checked by it (see Fill
and density).

The antenna check covered the block's own nets, not the chip's wires to its
pins. No run recorded the current density in the grid's narrow via stacks.
The offset between the two clock pins and the chip's real supply grid were
not part of sign-off (see Clocks and Supplies), and capture cycles with
``test_mode`` at 1 were neither timed as a mode of their own nor simulated.
