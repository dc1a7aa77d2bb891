Area recovery into the frozen outline
=====================================

Record 019 broke down the 2,013,650 um2 of standard cells with which
release 1.1 starts in its frozen outline (67.7 % of the core with the
memories, against the 62 % that sized it). Each attempt below was taken
from the RTL through placement, clock tree, routing and the timing ECO in a
build folder of its own at 6 or 8 threads, and judged by the floorplan's
starting area (the netlist after the scan swap, the tie cells and the
removal of synthesis buffers, ``flow/start_area.tcl``), the placed
utilization of the project's floorplan check, the routed area, the project's
routed timing check after the ECO, and for the candidate sign-off's power
check at three loads (``--only power``, each load with its own ``--out``).

Attempts
--------

Start and routed are standard-cell area in um2, with the share of the core
that cells and memories take. Routed is the route step's figure, before the
ECO. Setup is the worst slack of mode ``func`` at the slow corner, hold at
the fast one, in ns.

===============================================  ==========  =======  ==========  ======  ======
attempt (reason, from record 019)                start       placed   routed      setup   hold
===============================================  ==========  =======  ==========  ======  ======
0. release 1.1 (commit 2181c12, record 018)      2,013,650   70.3 %   2,277,638   +0.113  +0.101
                                                 67.7 %               73.9 %
1. flops without Q_N, tie cells shared by        1,866,843   68.6 %   2,198,964   +0.220  +0.090
   eight, synthesis for area (commit 9a1eeff)    64.20 %              72.1 %
2. as 1, the slices' three area changes          1,773,933   66.1 %   2,120,092   +0.182  +0.104
   (commit f17741e)                              62.01 %              70.2 %
3. as 2, memory pins on shared ties, four        1,766,502   66.4 %   2,117,534   +0.138  +0.106
   tries of synthesis (commit a9ef13e)           61.83 %              70.1 %
4. as 3, each slice's own copy of the step       1,773,973   66.0 %   2,139,491   +0.156  +0.101
   sample (not kept)                             62.01 %              70.6 %
===============================================  ==========  =======  ==========  ======  ======

Attempt 1 is the flow alone. Synthesis now maps every register to
``sg13g2_dfrbpq_1`` and the scan swap takes its twin without ``Q_N``,
``sg13g2_sdfrbpq_1`` (63.50 um2 against 68.95); with the plain flop allowed,
synthesis used ``Q_N`` on 6,859 flops and took none of the Q-only one. The
flow's own tie repair gave each of the 13,621 tied pins a tie cell of its
own (98,856 um2), of which placement kept 3,553. ``flow/ties.tcl`` now shares
them by eight, the library's fanout limit, in order of register name.
Synthesis runs with ``-goal area -effort high``: by its own estimate the core
clock is out of reach either way, and it built 17,600 um2 less with a better
estimated slack. The placed timing improved too: the worst path at placement
was -2.10 ns against -2.25 ns, the total negative slack -151 ns against
-647 ns.

Attempt 2 adds the slices' three area changes (specification, Channel
slice): the baseline shift in 3 bits, the start of the integral through the
integral's own adder, and one ring read shared by the baseline step and the
catch-up. They take the slices from 1,119,514 to 1,009,259 um2 in synthesis.
The start missed 62 % by 333 um2. Attempt 3 shares the memories' tied pins
by eight as well, and keeps the smallest of four synthesis tries, since the
netlist hangs on the order in which gates are met by some 2 %; the four
tries gave 5,981 um2 less than one.

Attempt 4 answers record 019's second largest root of repair, the half's
step register ``half_step_due``, with a register copy in each slice beside
its copy of the run start. It added 64 flops and 7,471 um2 at the start,
and the routed layout grew by 22,990 um2 after the ECO, more restructured
logic outweighing 2,350 fewer repair cells. In attempt 3 the half step
registers had already lost most of their repair (140 cells on the two,
against 1,027 in release 1.1), since the step path is one shifter stage
shorter. It was not kept, and its power was not measured.

Power of the candidate, sign-off's power check at the three loads
(standard cells, mW):

=========================  ======  =======  =====  =========  ======
attempt                    full    partial  idle   partial /  idle /
                                                   full       full
=========================  ======  =======  =====  =========  ======
0. release 1.1 (018)       31.588  21.405   1.128  67.8 %     3.6 %
3. candidate               29.081  19.810   0.827  68.1 %     2.8 %
=========================  ======  =======  =====  =========  ======

Attempts 1 and 2 have no power figures. Sign-off's netlist reader stopped
on a tie cell that bore the name of its own net; commit 9185d9e names the
nets apart.

Where the area went
-------------------

``scripts/area_breakdown.py`` on the finished DEF of attempt 3 against
release 1.1 (area in um2, after the ECO):

======================  =========  =========
origin                  1.1        attempt 3
======================  =========  =========
synthesized cells       1,832,724  1,658,380
tie cells               25,786     23,776
repair                  164,147    180,037
restructured logic      143,927    159,391
hold buffers            45,694     31,917
clock tree              61,693     58,984
port buffers, scan,     7,590      7,082
antenna
total                   2,281,561  2,119,568
======================  =========  =========

Repair grew by 15,890 um2. Its largest roots are the scan enable's port
buffer (2,563 cells for 13,819 pins over 4.2 mm), the configuration copies
(2,244 cells), and inverters and gates inside the slices (median 7 sinks
within 133 um). Hold buffers fell from 4,197 to 2,945 cells. By the
endpoints they reach, 1,296 delay only scan inputs (``SCD``, the chains'
short hops), 945 the data inputs of slice flops, 138 memory pins and 167
the register block's flops:

==========================================  =========  =========
hold buffers by endpoint                    1.1        attempt 3
==========================================  =========  =========
scan inputs, all units                      2,360      1,296
slice flop data inputs                      1,007      945
register block flop data inputs             160        167
memory pins                                 119        138
other, or several kinds                     551        399
total                                       4,197      2,945
==========================================  =========  =========

Not checked
-----------

- Attempt 4's power, and any attempt's sign-off beyond the power check;
  the release run of record 021 covers the kept design.
- The half of the repair cells that sit on roots with more than 16 sinks
  was not attacked beyond attempt 4: the scan enable needs a tree of at
  least 1,760 buffers at the fanout limit of eight, and the configuration
  copies trade flops against repair.
- Repair and hold buffers were read from the finished DEF; which repair
  step inserted each was not recorded.
