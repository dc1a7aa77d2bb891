Partial-load power on the routed layout: the slices, the quiet units and the tree
=================================================================================

Record 015 showed where partial-load power goes on the routed layout of
release 1.0: registers clocked at every strobe with their data at rest
(13.1 of 27.2 mW, sign-off counting 1.75 uW for each such flip-flop), the
clock tree (8.1 mW, 3.1 of it at full rate), and the dispatch, arbiter and
peak search (2.3 mW against 2.6 mW at full load). Each attempt below was
taken from the RTL through routing and the ECO, in a build folder of its
own at 4 threads, and judged by sign-off's power check at the three loads
(``--only power``, each load with its own ``--out``). The figures are
standard-cell power in mW.

Attempts
--------

=====================================================  ======  =======  =====  =========
attempt (reason, from record 015)                      full    partial  idle   partial /
                                                                               full
=====================================================  ======  =======  =====  =========
0. release 1.0 RTL, this flow (commit d4c2b3e)         34.323  27.335   1.351  79.6 %
1. ring of four sample entries and the window gate     32.316  22.721   1.177  70.3 %
   (four sample copies 7.3 mW, window state and pulse
   run 2.2 mW, all clocked at every strobe)
2. as 1, non-default rule on every level of the tree   32.327  22.710   1.160  70.3 %
   (clock nets double in routing, 2.7 to 5.5 mW)
3. as 1, the halves' strobe gates beside the           32.926  23.360   1.225  70.9 %
   acquisition gate (full-rate tree 3.1 mW)
4. as 1, with the design review's fixes: each slice    32.395  22.843   1.149  70.5 %
   keeps a copy of the ring pointer, samples before
   a run read without a second write
5. as 4, the flow's wire values fitted to sign-off     33.604  23.937   1.614  71.2 %
   (record 016)
6. as 4, dispatch, arbiter and peak search held still  30.322  20.278   0.895  66.9 %
   at rest (2.3 mW at partial load)
7. as 6, wire values of record 016 and a looser slew   32.284  21.813   0.925  67.6 %
   aim of the tree (0.16 ns)
8. as 6, wire values of record 016                     31.937  21.753   1.073  68.1 %
9. as 8, setup margin after the tree 0.05 ns (the      31.448  21.320   1.071  67.8 %
   gather's sums, below)
=====================================================  ======  =======  =====  =========

Attempt 1 took partial load from 27.3 to 22.7 mW: at rest a slice now
clocks 30 flip-flops a strobe instead of 72, and the branches below the
halves' ring gates run at a quarter of the old restore branch's rate. Its
ring pointer, one register per half, drove the selects of about 770
multiplexer inputs in series with the baseline's step; repair then added
13,000 cells there (3.15 mW at partial load in the baseline's logic against
1.98). Attempt 4 gives each slice its own copy of the pointer, which cut
those cells to 29,869 (2.63 mW) and cost 128 flip-flops. It also carries
the correction of the design review's finding Q1.

Attempt 6 is the largest single step after the ring: the dispatch, arbiter
and peak search at partial load fell from 2.34 mW to 0.75 mW (cells of the
units, by sign-off's per-instance power), and the
clock branches and registers behind them with it.

The tree
--------

Three attempts changed only the clock tree, and none paid:

- A non-default rule (double spacing) on every level above the leaves
  (attempt 2) took the clock nets' switching power from 4.19 to 4.08 mW,
  and repair took back as much; partial load did not move.
- The eight strobe gates of each half placed beside the acquisition gate
  before the tree (attempt 3) shortened the full-rate tree, but the
  branches below the gates, which run at a quarter of the rate, grew more:
  partial load rose by 0.64 mW and one path missed setup by 6 ps.
- A looser slew aim (attempt 7) gave a deeper tree with slower edges, whose
  cells drew more internal power (3.51 against 2.75 mW).

The tree stays as the builder makes it with a bound on skew. Its figures,
from the tree step and sign-off's power at partial load:

==============  =======  =================  =========  ===============  ===================
attempt         buffers  latency (ns)       skew (ns)  tree at partial  full-rate tree
                                                       (mW)             (mW, buffers)
==============  =======  =================  =========  ===============  ===================
0               3,146    1.753 to 2.101     0.348      8.22             2.99, 161
1               3,091    2.011 to 2.347     0.336      6.57             3.34, 136
6               3,129    1.876 to 2.222     0.346      5.50             2.75, 127
8               3,402    2.455 to 2.754     0.299      6.66             3.67, 202
==============  =======  =================  =========  ===============  ===================

Latency and skew are the tree builder's own figures for the core clock
(before routing); the tree's power is the clock buffers' internal and
switching power. The routed insertion delay and skew of the final layout are
in the clock report of record 018. With the fitted wire values (attempt 8)
the tree has 270 buffers more than in attempt 6 and draws 1.2 mW more,
since it now sees the cuts' real resistance (record 016).

The gather's five-way sums had been closed by 0.2 ns of setup margin after
the tree (record 013), because routing took more from them than the old
estimates foresaw. With the fitted wire values the layout comes out of
routing with setup met and the ECO repairs no setup path; attempt 9 lowers
the margin to 0.05 ns, and its routed layout meets setup by 0.214 ns at
memory read paths, with 2,200 cells fewer than attempt 8. The sums are
still launched behind the gather's select gate and taken behind its sum
gate, whose branches the builder balances only to within its bound on skew:
no useful skew is given on purpose while latencies stand on the memories'
clock pins, as the tree step's log says, so they are met without margin,
not by the tree.

Not run
-------

- Repeats at other thread counts: the final layout is record 018 at
  8 threads.
- A fifth ring entry in place of ``captured``, which would save its
  clocking at every strobe (about 1.3 mW in sign-off's count), was worked
  out on paper and not built: it puts the ring's multiplexer in front of
  every level test and moves the capture to the ring, a change of the
  front end that would need its own review.
