Power report
============

This report gives the block's power at the three loads of the Statement of
Work, from the finished layout of release 1.0. Sign-off's power check
computed each figure with the parasitics extracted from the routed layout,
at the typical corner (1.20 V, 25 C), at the signed-off clock periods, with
the activity of one run of the testbench on the finished netlist over that
run's measurement window. The runs are part of ``make signoff`` on commit
c9627af (run record 014): the whole sign-off run for full load, and
``make signoff-power-ratios`` for the other two.

.. list-table::
   :header-rows: 1

   * - load
     - bench run
     - window (ns)
   * - full
     - ``workload``: three events per 128 cycles in the four corner regions, all three engines busy
     - 718,978 to 799,953
   * - partial
     - ``partial``: one event per 512 cycles, one engine busy at a quarter of its peak rate
     - 44,578 to 95,778
   * - idle
     - ``idle``: acquisition stopped, ADCs parked, strobe low and bus constant
     - 741 to 50,741

Power at three loads
--------------------

Standard-cell power is the total less the memories. The limits bound
standard-cell power at idle and at partial load against full load.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells (mW)
     - memories (mW)
     - total (mW)
     - of full load
     - limit
     - result
   * - full
     - 34.113
     - 0.047
     - 34.160
     - 
     - 
     - 
   * - partial
     - 27.175
     - 0.004
     - 27.179
     - 79.7 %
     - 70 %
     - missed
   * - idle
     - 1.492
     - 0.002
     - 1.494
     - 4.4 %
     - 12 %
     - met

Idle meets its limit. Partial load misses its limit of 70 %: it draws
79.7 % of full-load power. This figure stands in ``signoff/pending``, and
the block is not signed off on it. Five changes of the front end (run
record 011) brought it down from 95.2 % on the first signed-off layout.
What still runs at both loads is the clock tree at full rate up to the
strobe gates of the two halves and the units' root gates, the branches
below those gates, the four copies of each sample that the front end keeps
(captured, current, previous and two history entries), the level tests and
the baseline's logic. The top level alone, mostly the clock tree, draws
10.4 mW at partial load of 11.8 mW at full load.

By unit
-------

Power in mW by unit of the design (``scripts/signoff_power_units.py``, from
sign-off's per-instance reports). The top level holds the clock tree, the
repair and hold buffers, the root clock gates and the strobe timing of the
slices.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - full
     - partial
     - idle
   * - ``evp_slice`` (64)
     - 69,984
     - 17.879
     - 13.988
     - 0.013
   * - top level: clock tree, repair and hold buffers, fill and taps
     - 165,532
     - 11.773
     - 10.360
     - 1.253
   * - ``evp_dispatch``
     - 2,451
     - 1.258
     - 1.197
     - 0.201
   * - ``evp_correction``
     - 10,886
     - 0.691
     - 0.062
     - 0.002
   * - ``evp_peak_search``
     - 4,210
     - 0.665
     - 0.559
     - 0.004
   * - ``evp_arbiter``
     - 1,321
     - 0.638
     - 0.583
     - 0.008
   * - ``evp_engine`` (3)
     - 4,253
     - 0.577
     - 0.270
     - 0.002
   * - ``evp_gather``
     - 10,296
     - 0.503
     - 0.138
     - 0.002
   * - ``evp_event_fifo``
     - 1,049
     - 0.066
     - 0.006
     - 0.000
   * - ``evp_axis_out``
     - 210
     - 0.054
     - 0.005
     - 0.000
   * - ``evp_regs``
     - 918
     - 0.008
     - 0.008
     - 0.008
   * - memories (10)
     - 10
     - 0.047
     - 0.004
     - 0.002
   * - total
     - 271,120
     - 34.160
     - 27.179
     - 1.494

Clock gating
------------

99.8 % (13,220 of 13,252) flip-flops of the finished netlist are behind integrated clock gates
(``scripts/gated_share.py``, ``make gating-final``), against the required
90 %. In idle only the root gates, the reset synchronizers, the timestamp
counter and the gates' enable registers are clocked.

What is estimated and what was not run
--------------------------------------

- Activity comes from zero-delay simulation, so glitch power is left out.
  It is highest in the slices' adders and comparators and in the engines'
  dividers, and it would raise every load.
- The memories' power comes from their Liberty views at the typical corner,
  which give energy per access and leakage; their internal arrays were not
  simulated at the transistor level.
- Only the typical corner was run. Leakage at the slow corner is several
  times larger, but leakage is under 0.1 % of the block's power here.
- Parasitics are sign-off's extraction from the kit's nominal rules.
- Breakdowns by net group and the attempts to bring partial load down are in
  run record 011, on the placed design and after the clock tree.
