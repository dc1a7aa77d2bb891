Power report
============

This report gives the block's power at the three loads of the Statement of
Work, from the finished layout of release 1.1. Sign-off's power check
computed each figure with the parasitics extracted from the routed layout,
at the typical corner (1.20 V, 25 C), at the signed-off clock periods, with
the activity of one run of the testbench on the finished netlist over that
run's measurement window. The runs are part of ``make signoff`` on commit
2181c12 (run record 018): the whole sign-off run for full load, and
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
     - 31.588
     - 0.045
     - 31.633
     - 
     - 
     - 
   * - partial
     - 21.405
     - 0.004
     - 21.409
     - 67.8 %
     - 70 %
     - met
   * - idle
     - 1.128
     - 0.002
     - 1.129
     - 3.6 %
     - 12 %
     - met

Both limits are met. Release 1.0 drew 34.113 mW at full load, 27.175 mW
(79.7 %) at partial load and 1.492 mW (4.4 %) at idle (run record 014).
The slices' sample ring and window gate and the quiet dispatch, arbiter and
peak search took partial load below the limit (run record 017); full load
fell with them, because the same registers are clocked at both loads.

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
     - 74,037
     - 16.112
     - 10.177
     - 0.014
   * - top level: clock tree, repair and hold buffers, fill and taps
     - 161,641
     - 12.306
     - 10.042
     - 0.993
   * - ``evp_dispatch``
     - 2,487
     - 0.822
     - 0.430
     - 0.099
   * - ``evp_correction``
     - 10,610
     - 0.693
     - 0.070
     - 0.002
   * - ``evp_engine`` (3)
     - 4,428
     - 0.560
     - 0.247
     - 0.001
   * - ``evp_gather``
     - 9,991
     - 0.483
     - 0.136
     - 0.002
   * - ``evp_arbiter``
     - 1,304
     - 0.285
     - 0.222
     - 0.008
   * - ``evp_peak_search``
     - 4,012
     - 0.196
     - 0.065
     - 0.001
   * - ``evp_event_fifo``
     - 1,046
     - 0.066
     - 0.006
     - 0.000
   * - ``evp_axis_out``
     - 209
     - 0.055
     - 0.005
     - 0.000
   * - ``evp_regs``
     - 927
     - 0.008
     - 0.007
     - 0.007
   * - memories (10)
     - 10
     - 0.045
     - 0.004
     - 0.002
   * - total
     - 270,702
     - 31.633
     - 21.409
     - 1.129

At partial load the clock tree and the registers clocked at every strobe
still make up most of the power, as run record 015 found for release 1.0:
at rest a slice now clocks 30 flip-flops a strobe where it clocked 72.

Clock gating
------------

99.9 % (13,564 of 13,574) flip-flops of the finished netlist are behind
integrated clock gates (``scripts/gated_share.py``, ``make gating-final``),
against the required 90 %. In idle only the root gates, the reset synchronizers,
the low bits of the timestamp counter and the gates' enable registers are
clocked.

What is estimated and what was not run
--------------------------------------

- Activity comes from zero-delay simulation, so glitch power is left out.
  It is highest in the slices' adders and comparators and in the engines'
  dividers, and it would raise every load.
- Sign-off's power check reads about twice the library's clock-pin energy
  for a scan flip-flop clocked with its data at rest (run record 015). The
  figures here are sign-off's.
- The memories' power comes from their Liberty views at the typical corner,
  which give energy per access and leakage; their internal arrays were not
  simulated at the transistor level.
- Only the typical corner was run. Leakage at the slow corner is several
  times larger, but leakage is under 0.1 % of the block's power here.
- Parasitics are sign-off's extraction from the kit's nominal rules.
- Breakdowns by net group and the attempts that brought partial load down
  are in run records 011, 015 and 017.
