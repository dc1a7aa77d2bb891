Power report
============

This report gives the block's power at the three loads of the Statement of
Work, from the finished layout of release 1.2. Sign-off's power check
computed each figure with the parasitics extracted from the routed layout,
at the typical corner (1.20 V, 25 C), at the signed-off clock periods, with
the activity of one run of the testbench on the finished netlist over that
run's measurement window. The runs are part of ``make signoff`` on commit
16d1fca (run record 021): the whole sign-off run for full load, and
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
     - 29.081
     - 0.045
     - 29.126
     - 
     - 
     - 
   * - partial
     - 19.810
     - 0.004
     - 19.814
     - 68.1 %
     - 70 %
     - met
   * - idle
     - 0.827
     - 0.002
     - 0.828
     - 2.8 %
     - 12 %
     - met

Both limits are met. Release 1.1 drew 31.588 mW at full load, 21.405 mW
(67.8 %) at partial load and 1.128 mW (3.6 %) at idle (run record 018), and
release 1.0 34.113, 27.175 (79.7 %) and 1.492 mW (run record 014). The
slices draw most of the difference: 13.352 mW at full load against 16.112
in release 1.1, and 8.319 against 10.177 at partial load. Among their
changes for area (run record 020), the start adder that they lost had
followed the captured sample at every strobe.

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
     - 60,425
     - 13.352
     - 8.319
     - 0.012
   * - top level: clock tree, repair and hold buffers, fill and taps
     - 178,575
     - 12.986
     - 10.418
     - 0.716
   * - ``evp_dispatch``
     - 2,364
     - 0.726
     - 0.373
     - 0.078
   * - ``evp_correction``
     - 10,769
     - 0.552
     - 0.049
     - 0.002
   * - ``evp_engine`` (3)
     - 4,233
     - 0.497
     - 0.248
     - 0.001
   * - ``evp_gather``
     - 10,256
     - 0.427
     - 0.130
     - 0.002
   * - ``evp_arbiter``
     - 1,276
     - 0.241
     - 0.186
     - 0.008
   * - ``evp_peak_search``
     - 4,674
     - 0.180
     - 0.070
     - 0.001
   * - ``evp_event_fifo``
     - 1,010
     - 0.060
     - 0.005
     - 0.000
   * - ``evp_axis_out``
     - 202
     - 0.054
     - 0.005
     - 0.000
   * - ``evp_regs``
     - 884
     - 0.008
     - 0.007
     - 0.007
   * - memories (10)
     - 10
     - 0.045
     - 0.004
     - 0.002
   * - total
     - 274,678
     - 29.126
     - 19.814
     - 0.828

At partial load the clock tree and the registers clocked at every strobe
still make up most of the power, as run record 015 found for release 1.0:
at rest a slice now clocks 30 flip-flops a strobe where it clocked 72.

Clock gating
------------

99.9 % (13,554 of 13,564) flip-flops of the finished netlist are behind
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
