Closure of the new front end in the frozen outline
==================================================

The outline script sized the die from the netlist at 62 % utilization, so
the first full runs of the new front end (commit 6b2e44d) had a die of
2591.52 x 1727.46 um, over the locked goal of 4,321,000 um2. There the
flow closed (ECO: +0.086 ns setup, +0.106 ns hold) and a whole sign-off
run passed slack, electrical, LVS, IR, power and gate-level simulation;
it failed only the bench's read-back of ``BASELINE_SHIFT`` and, with it,
coverage and mutants (bench fixed in commit 767eee3).

Frozen outline
--------------

Commit e9186fc holds the die at the frozen 2545.92 x 1697.22 um. The new
netlist starts at 64 % of the core (66.9 % after placement). The flow
ended its ECO at +0.057 ns setup and +0.101 ns hold with no router
violation, but a whole ``make signoff`` from a clean checkout found three
faults::

    FAIL  crossings    synchroniser/core_rst_n: fabric_rst_n to u_fabric_reset_sync.meta_n:
          stage 1 of 2 must feed one flip-flop of its own clock and nothing else,
          and feeds scan_lockup_6_1, u_fabric_reset_sync.sync_n
    FAIL  electrical   slew/func/slow_1p08V_125C: worst u_gather._11694_/B2 2.697 ns (at most 2.507)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.022887 ns,
          u_gather.select_moment[0][0] to u_gather.window_moment_x[21]; 2 of 27860 endpoints miss

- The scan stitch had moved the fabric reset's first stage away from the
  end of a chain whose only fabric flop it was, so the chain ran from it
  through a lockup latch back to core flops. Each first stage now joins
  its chain right ahead of its own second stage, and a second stage counts
  twice when the stripes are cut, so the chains stay within one flop
  (1,656 and 1,657).
- The slew was a repair buffer (``sg13g2_buf_2``) 1.2 mm from its only
  load. The flow's extraction gave 1.5 ns there and sign-off's 2.7 ns. The
  ECO now repairs slew and capacitance after setup with 30 % and 20 % in
  hand. A limit of 600 um on every wire instead buffered so many nets that
  setup ended at -0.16 ns.
- The gather's five-way sums had 0.42 ns of skew against them (launch
  behind the gather's select gate at 2.63 ns, capture at 2.21 ns) and about
  5.4 ns of logic. Three ECO rounds with a setup margin of 0.15 ns and more
  area allowed per unit of slack still ended at -0.034 ns in the flow's
  view. Setup repair after the clock tree with 0.2 ns in hand
  (``SETUP_SLACK_MARGIN``) gave the routed layout room, and the ECO then
  ended at +0.109 ns.

==========================================  =========  =========  ========
run (build folder of its own, 8 threads)    ECO setup  ECO hold   cells
==========================================  =========  =========  ========
grown outline, commit 6b2e44d               +0.086     +0.106     138,690
frozen outline, commit e9186fc              +0.057     +0.101     137,738
new stitch, ECO with 600 um wires           -0.155     +0.101     138,367
new stitch, ECO with 30 % slew margin       -0.023     +0.102     136,859
and effort, 0.15 ns margin                  -0.034     +0.103     136,862
and 0.2 ns setup margin after the tree      +0.109     +0.104     139,865
==========================================  =========  =========  ========

The last row is commit 15b213c, which ``make signoff`` then built from a
clean checkout (record 014).

A run of this work filled the disk with build folders and stopped one
``make signoff`` mid-stage; the old folders were removed and it was started
again.
