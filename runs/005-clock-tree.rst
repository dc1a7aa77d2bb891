Clock tree and early memory clocks
==================================

The clock tree is built for IHP's fanout limit of 8 (clusters of 8 sinks at
most), with its skew bounded to 0.3 ns, and every memory read port is
clocked about 0.3 ns ahead of the registers that take its DOUT (design
review R8). The settings are in ``flow/cts.mk`` and ``flow/cts_pre.tcl``,
the tree builder's own options in ``tools/``. After the tree the
constraints are read again against the built tree, and timing is repaired
at the slow and fast corners together with a hold margin of 0.1 ns
(``flow/cts_post.tcl``).

Tree shape
----------

The route trial (record 003) had a tree 28 to 45 cells deep and 2.2 to
3.1 ns of insertion delay. The tree builder raises the buffer distance of
100 um to 40 rows (151.2 um), so a trunk of single-fanout buffers crossed
the die in steps of about 120 um and 110 ps. We built the tree five times
on the placement of the trial netlist in a scratch session, four threads,
about 20 s a tree. Figures are the tree builder's own for ``core_clk``.

=========================================== ======= =============== ======== ========= ==============
tree                                        depth   latency ns      skew ps  buffers   worst hold ns,
                                                                                       before repair
=========================================== ======= =============== ======== ========= ==============
buffer distance 100 um (trial settings)     34-49   2.73 to 3.67    936      6,230     -3.57
tree's own distance                         11-17   1.37 to 2.13    761      3,932     -1.92
buffer distance 400 um                      12-21   1.30 to 2.25    948      4,147     -2.09
own distance, skew bound 0.3 ns             13-17   1.91 to 2.19    284      3,939     -2.01
as above, memory read clocks 0.3 ns early   13-17   1.68 to 2.10    419      3,992     -1.89
=========================================== ======= =============== ======== ========= ==============

Without a skew bound the tree spreads the registers over 0.76 to 0.95 ns,
more than sign-off allows among the registers on port paths (300 ps from
the mean), so the bound stays. The flow has no buffer distance. Sign-off's
clock checks (a built tree, clock-pin slew, port registers) passed on the
seventh layout of record 006.

Memory clocks
-------------

The trial's hook moved each memory clock pin up its branch of the tree,
one buffer at a time. It moved none, because every memory clock pin hangs
under its own clock gate in the correction unit or the FIFO, and the hook
never passed a gate. The FIFO read ports came out 0.64 to 1.0 ns early by
themselves, the table banks between 0.05 ns late and 0.2 ns early.

``flow/cts_pre.tcl`` now sets a clock latency of -0.3 ns on the read clock
pin of each memory (A_CLK of the eight table banks, B_CLK of the two FIFO
halves) before the tree is built. The tree builder builds that latency as
skew, including the branch through the gate, and then removes it from the
constraints.

The FIFO's write port first kept the registers' latency. Its write data
comes straight from the correction's output register, and sign-off's
partial run on the fifth layout of record 006 found that hold missed by
9 ps at the fast corner (0.024 ns met in the flow's own timing). The write
clock pin now gets -0.15 ns as well, against 0.6 ns of setup slack on that
port. That alone was not enough: the tenth run still had 0.024 ns there,
because repair stops at its margin of 0.1 ns on estimated wires and the
routed wires took up to 0.08 ns of it. ``flow/cts_post.tcl`` therefore
gives the FIFO's write clock pins a hold uncertainty of 0.15 ns in the
flow's constraints alone, so that repair aims further there.

Arrival at each memory clock pin against the mean arrival at its DOUT
registers (read) or its DIN registers (write), on the routed layout of the
last run of record 006 (the eleventh), func mode, from
``build/flow/route_check/func_*.txt.memories``:

=============================== ========= ========= ========== ============ ============ ============
port                            early,    early,    clock      DOUT to reg  DOUT to reg  hold into
                                slow ns   fast ns   slew, slow setup, slow  hold, fast   the port,
                                                    ns         ns           ns           fast ns
=============================== ========= ========= ========== ============ ============ ============
linearity banks 0 to 3, read    0.25-0.32 0.12-0.14 0.077      0.13 to 0.25 1.68 to 1.70 0.13 to 0.17
uniformity banks 0 to 3, read   0.30-0.37 0.14-0.16 0.112      0.21 to 0.32 1.61 to 1.65 0.11 to 0.14
FIFO halves, read (B_CLK)       0.34      0.16      0.059      5.90 to 5.99 1.66         0.077
FIFO halves, write (A_CLK)      0.25-0.26 0.09      0.051      no DOUT      no DOUT      0.23
=============================== ========= ========= ========== ============ ============ ============

The offset shrinks at the fast corner with the tree's delay, and it varies
by about 0.07 ns from one bank to the next with where its DOUT registers
sit in the tree. The table banks' DOUT paths missed setup by 0.28 ns at
global route in the route trial (record 003) and by 0.10 ns after routing
in the first run of record 006, with the old tree. Now every one of them
meets it by 0.13 ns or more. The hold into the memories, the price of the
early clocks, is met at the fast corner by 0.077 ns or more, the least at
the FIFO's read address. The worst slew at a memory clock pin is 0.11 ns at
the slow corner (plan 0.2 ns, Liberty limit 0.595 ns), which is also the
worst at any register clock pin.

Not examined: whether the skew bound costs setup on the paths that the
unbounded tree helped, and the enables of the root clock gates, which the
tree reaches 1.7 to 1.8 ns before the last register.
