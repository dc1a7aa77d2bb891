Routed layout, GDS and DEF at full size
=======================================

Twelve runs took the full design from the netlist to a routed layout with
fill cells, a GDS and a DEF for sign-off (``make gds def check-route``).
Each run started where its inputs changed: the fourth from the clock tree,
the others from synthesis or the floorplan. The RTL changed under them,
from 127,204 cells in the first run to 100,667 in the twelfth, so only the
last runs' slack describes the current design.

Routing
-------

The first run used the global-route reserve that made detailed routing
fastest on other IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above).
Here it overflowed by 2,055 tracks, 1,573 of them on Metal3, all at the
east ends of the memory pin channels. DOUT, DIN and the address of both
banks of a facing pair leave the 16-row channel along its length, on
Metal3 and Metal5 alone. With the reserve at 0.15 the channels still ran
short by up to 8 tracks in a gcell, so the channels are now 22 rows high
(``flow/geometry.tcl``). That moves 45 um of core height from the lower
bands to the memory band.

What was left sat on Metal4 under the TopMetal1 straps, whose via stacks
blocked the tracks there (record 004), and then at the foot of the gather
strip, where the slices' results go up to the gather. The reserve is now
0.25 on Metal2 and 0.05 on Metal3 to Metal5. The incremental routes after
each repair step left 1 to 8 gcell edges over capacity, so the
global-route stage ends with a full route of all nets
(``flow/global_route_post.tcl``). With a reserve of 0.1 on every upper
layer that full route still left two edges over in the sixth run, and with
0.05 on Metal3 and Metal5 one edge in the tenth. With 0.05 on all three
upper layers the eleventh run had no overflow at any step of global
routing, and the twelfth, on newer RTL, two edges at the end. Detailed
routing closed in every run whatever the global overflow, so the count
stays near zero without a margin and moves with the RTL.

Detailed routing closed with no violation in every run, in 8 to 26 s, and
the router's check of the finished layout with fill cells
(``scripts/route_drc.tcl``) finds no violation and no unrouted net. Antenna
repair after global routing took 10 to 287 violations to none.

Timing
------

``make check-route`` times the finished layout in both modes at both
corners and fails on a router violation, an unrouted net or a negative
slack that ``signoff/pending`` does not list (``scripts/check_route.py``,
its bad inputs in ``tests/cases/route_check``). In runs 1 to 7 it read one
extraction with the nominal rules at both corners. It now extracts each
corner with those rules scaled by 1.11 (slow) or 0.89 (fast), because the
nominal reading was 0.5 ns more hopeful than sign-off (see below).

In the first run every shift-mode hold miss (-0.98 ns, 106 ends) was a
register-port or stream output timed against ``core_clk``. The fabric
tree was about 1 ns shorter than the core tree, so a fabric register
launched well before the core clock's mean arrival. The shift constraints now
time those ports against ``fabric_clk``, as the functional ones do.

========= ================= ========= ========= =========== =========== ========= ====== ============ ========
run       change            cells     overflow  setup func  hold func   hold      router area um2,    time
                                      (final)   slow, ns    fast, ns    shift, ns DRC    util.
========= ================= ========= ========= =========== =========== ========= ====== ============ ========
1         grid (004),       127,204   1,360     -0.456 (65  +0.007      -0.980    0      not kept     5:48 (4
          trial tree                            ends)                   (106)                         threads)
2         tree (005),       127,204   7         -1.356 (8)  +0.025      +0.025    0      3,156,153,   4:09
          22-row channels                                                                66 %
3         narrow stacks     127,204   2         not timed   not timed   not timed 0      not kept     3:21
4         Metal4 0.1        127,204   8         -0.708 (10) +0.065      +0.065    0      not kept     1:57
5         full route after  102,103   0         -0.856 (12) +0.024      +0.024    0      2,734,943,   4:38
          repair, new RTL                                                                66 %
6         FIFO write clock, 101,871   2         -0.670 (17) +0.033      +0.033    0      2,747,824,   4:48
          cap margin, RTL                                                                66 %
7         reserve 0.05, RTL 102,006   0         -0.413 (21) +0.078      +0.078    0      2,745,077,   4:04
                                                                                         66 %
10        RC scaled in the  99,712    1         -0.853 (46) +0.024      +0.024    0      2,732,429,   2:57
          check, RTL                                                                     66 %
11        FIFO hold         98,889    0         -1.171 (50) +0.077      +0.077    0      2,739,205,   2:38
          margin, Metal4                                                                 66 %
          0.05, RTL
12        comments, RTL     100,667   2         -0.990 (41) +0.016      +0.016    0      2,751,128,   2:35
                                                                                         66 %
========= ================= ========= ========= =========== =========== ========= ====== ============ ========

Times are wall time of the make call on 8 threads unless noted, the fourth
from the clock tree and from the fifth on with the checks. Area is that of
cells and memories, and utilization that of the core, before fill. Runs 1
to 7 read slack with nominal RC, runs 10 to 12 with the scaled rules
(below), which reads about 0.5 ns worse at the slow corner. Runs 8 and 9
had the settings of run 7 on newer RTL and served the comparison with
sign-off below. Run 12 checked the final scripts on newer RTL, its worst
hold being from ``scan_in[0]`` into the first scan flop.

The eleventh run in detail:

========================= =========== ============ =========== ===========
mode, corner              setup WNS   setup TNS    hold WNS    hold TNS
========================= =========== ============ =========== ===========
func, slow (1.08 V 125 C) -1.171 ns   -17.223 ns   +0.189 ns   0
func, fast (1.32 V -40 C) +2.081 ns   0            +0.077 ns   0
shift, slow               +11.772 ns  0            +0.189 ns   0
shift, fast               +13.822 ns  0            +0.077 ns   0
========================= =========== ============ =========== ===========

Registers of ``core_clk`` are clocked 2.07 to 2.38 ns after the port at
the slow corner (0.85 to 0.94 ns at the fast one), those of ``fabric_clk``
1.57 to 1.64 ns. The die is 2529.12 x 1685.88 um, with 7.54 m of signal
wire (Metal2 1.52 m, Metal3 2.28 m, Metal4 2.14 m, Metal5 1.60 m) and
946,510 vias, nothing above Metal5.

Stage times of the eleventh run on 8 threads: floorplan with grid 3 s,
global placement 23 s, placement repair and legalization 4 s, clock tree
with repair 43 s, global routing with repair and antennas 9 s, detailed
routing 8 s, fill under 1 s, final report with extraction 3 s, GDS merge
12 s. Synthesis and the checks take the rest. Runs made while the machine
was busier took up to twice as long.

The 50 setup misses are in the RTL. The ten worst run from the peak
search (``winner_window``, ``candidates``) to dispatch's ``claim_block``
registers, at -0.68 to -1.17 ns. Record 002 and the runs above found the
other misses from the slices to dispatch, inside dispatch, the gather and
the arbiter.

In the fifth and tenth runs the worst hold was 0.024 ns at the fast
corner, from the correction's output word into the FIFO's write data
(``A_DIN``), after a repair that aimed at 0.1 ns on estimated wires. With
the FIFO's write clock early and a larger hold margin there (record 005)
that hold is 0.23 ns, and the worst hold, 0.077 ns, is at the FIFO's read
address.

Sign-off's view
---------------

Sign-off ran in part (``--only``) on the DEF and GDS of this flow, with a
configuration in the build folder that points ``files.def`` and
``files.gds`` at ``build/flow/evp_final.def`` and ``evp_final.gds``. On the
fifth layout placement, grid, antennas and macros passed. Electrical
found one register output of the gather at 309.5 fF against 300, and slack
found setup at -1.388 ns and hold at the fast corner at -0.009 ns, into the
FIFO's ``A_DIN``. Repair now keeps a fifth of each capacitance limit in
hand (``CAP_MARGIN``), and the FIFO's write clock is early (record 005).
On the seventh layout antennas, grid, electrical (19 items), routing (6
items, no marker, open or short) and clocks (16 items) passed, and slack
failed only on setup at the slow corner in func mode, -0.929 ns at 64
ends, with hold met by 0.036 ns.

On the ninth layout, func mode at the slow corner:

============================================ ========= ====== ===========
timing                                       WNS ns    ends   TNS ns
============================================ ========= ====== ===========
flow's check, nominal rules                  -0.341    15     -2.49
flow's check, rules scaled by 1.11 (now)     -0.825    47     -14.76
sign-off                                     -0.928    48     -16.18
============================================ ========= ====== ===========

The misses run over long wires from weak drivers (slews of 1 to 1.5 ns), so
their delay follows the RC closely. The scaled reading comes within 0.1 ns
of sign-off, which remains the judge.

On the eleventh layout electrical passed (19 items), and slack failed only
on setup at the slow corner in func mode: -1.223 ns at 51 ends, TNS
-18.42 ns, where the flow's check reads -1.171 ns at 50 ends. Hold is met
in both modes at every corner, by 0.034 ns at the least (fast corner, into
``config_core[33]``), where the flow's check reads 0.077 ns.

Not run: sign-off's DRC and LVS decks on the GDS, the static IR drop and
power on the routed layout, and a whole sign-off run.
