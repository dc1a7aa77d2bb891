Power at full, partial and idle load on the placed design
=========================================================

The Statement of Work bounds standard-cell power at idle to 12 % and at
partial load to 70 % of full load, and the design review (R9) asks for
both ratios at the first placement. We measured them on the placed design
of the checkout (``N_ENGINES`` = 3, 115,888 cells, 12,951 flops in chains
of 1,618 and 1,619), once as placed and once after the clock tree, with
``make BUILD=build/checks THREADS=4 place cts power power-cts``.

Method
------

Each load is one run of the top-level testbench on the netlist: the
sustained workload (three events per 128 cycles), idle (acquisition
stopped, strobe low, bus constant) and partial (one event per 512 cycles,
one engine busy). The runs are gate-level and zero-delay, on synthesis's
models of the cells, and each must end in ``BENCH PASS``. A second run of
the same load records the switching activity of every net from the
``window_start_ns`` figure that the testbench prints and stops at
``window_end_ns``. Power analysis reads that activity with the typical
corner (1.20 V, 25 C) and parasitics estimated from placement, and
``scripts/power_ratios.py`` takes the ratios. The memories are left out.

========== ====================== ============ ==========================
load       window (ns)            core cycles  words delivered by the run
========== ====================== ============ ==========================
workload   718,978 to 799,953     12,956       301
idle       741 to 50,741          8,000        0
partial    44,578 to 95,778       8,192        16
========== ====================== ============ ==========================

Results
-------

Standard-cell power in mW. The clock column is the clock gates and, after
the tree, the tree's buffers. Registers include their clock pins.

=============== ======== ====== ========= ====== ====== =======
design          load     clock  registers logic  total  of full
=============== ======== ====== ========= ====== ====== =======
placed          workload 2.710  17.111    14.068 33.890
placed          idle     0.022  0.184     0.021  0.227  0.7 %
placed          partial  2.616  15.544    13.344 31.504 93.0 %
with clock tree workload 10.541 17.077    13.249 40.866
with clock tree idle     0.613  0.189     0.024  0.825  2.0 %
with clock tree partial  10.205 15.488    12.566 38.259 93.6 %
=============== ======== ====== ========= ====== ====== =======

Idle meets its limit of 12 % with room to spare. Partial load misses its
limit of 70 % by a wide margin::

    partial       10.2052    15.4884    12.5655    38.2591    93.6 %     70 %    9.29 %
    FAIL partial: 93.6 % of full load, over the limit of 70 %

Cause
-----

Partial load holds only if the logic that works per event is a large
share of full-load power, because the front end works per strobe at both
loads. It is not. By unit, after the clock tree (``scripts/power_units.py``):

=================================================== ======== ======== =========
part                                                workload partial  partial %
=================================================== ======== ======== =========
slices (capture, baseline, history, integrators)    19.30    18.85    97.7
clock tree buffers                                  8.09     7.92     97.9
cells added by placement and tree repair            3.87     3.61     93.2
configuration copies in the core                    2.35     2.35     100.0
dispatch, peak search and arbiter                   1.80     1.63     90.2
gather, engines, correction, FIFO, stream output    1.77     0.40     22.3
row stages, root gates and the rest of the top      3.68     3.51     95.4
=================================================== ======== ======== =========

Every unit that works per event together takes 1.8 mW of 40.9 mW at full
load, where the plan counted on a third. Full and partial load differ by
2.6 mW, and 70 % needs a difference of about 12 mW at this full-load
figure.
The slices alone take 19.3 mW and keep 98 % of it at partial load, since
capture, the baseline average, the history and the restored sample run on
every strobe, with or without events. Their leaf clock trees run as often.
The eight copies of the configuration beside the slice groups and the
core copy are clocked every core cycle while acquisition runs and take
2.4 mW at both loads.

So the partial-load target is not reached by tuning the layout. It needs
a change of the front end or of the clock gating that the design review
has to look at, and it stands as a miss until then.

Caveats
-------

- The simulation has no delays, so no glitches are counted. Real logic
  power is higher at every load, most in the slices' adders.
- A net that the simulation leaves unknown adds no toggles. Unknown time
  is 0.27 % of all net time at full load, 9.3 % at partial load (mostly
  the datapaths of the two engines that never get an event) and 71 % at
  idle (registers without a reset that are never loaded while acquisition
  is stopped). Those registers are not clocked in these runs, so we expect
  little error from them, but this was not proved.
- Parasitics are placement estimates, not extraction, and the tree is the
  one before timing repair and routing. Only the typical corner was run.
- Without the tree, the clock nets from the ports to the gates have no
  driving cell, so their power is not counted. That is most of the
  difference between the two designs.
- The stitched scan inputs count. A flop whose scan input comes from a
  busy neighbour draws input power while its own clock is stopped (3 uW
  on an idle engine's flop fed by the timestamp's lowest bit).
- Buffers added by placement repair sit at the top level and are not
  charged to the units whose nets they drive.

Not run: power from routed parasitics (sign-off's power check), the slow
and fast corners, and the memories' power.
