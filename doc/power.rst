Power report
============

This report gives the block's power at the three loads of the Statement of
Work, from the finished layouts of releases 1.3.1 and 1.3, and below them
of the release 1.4 candidate. Sign-off's power
check computed each figure with the parasitics extracted from the routed
layout, at the typical corner (1.20 V, 25 C), at the signed-off clock
periods, with the activity of one run of the testbench on the finished
netlist over that run's measurement window. The runs are part of ``make
metal-signoff`` on commit c0882ac for release 1.3.1 (run record 024) and
of ``make signoff`` on commit c6c5918 for release 1.3 (run record 023): the
whole sign-off run for full load, and the two power runs of each for the
other loads. Both ``make`` runs repeated on commit 1d8469e, each as one
command from a clean checkout, gave the same figures to the last digit
shown (run record 025).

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
standard-cell power at idle and at partial load against full load, and
this release's full and partial load against release 1.2's.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells, 1.3.1 (mW)
     - of full load
     - standard cells, 1.3 (mW)
     - of full load
     - limit
     - result
   * - full
     - 28.997
     -
     - 28.971
     -
     - release 1.2's 29.081 and the spares' leakage
     - met
   * - partial
     - 19.706
     - 68.0 %
     - 19.681
     - 67.9 %
     - 70 %, and 68.4 % (release 1.2's 68.1 % and 0.3 points)
     - met
   * - idle
     - 0.827
     - 2.9 %
     - 0.827
     - 2.9 %
     - 12 %
     - met

The memories draw 0.045 mW at full load, 0.004 mW at partial load and
0.002 mW idle in both releases. Release 1.2 drew 29.081 mW at full load,
19.810 mW (68.1 %) at partial load and 0.827 mW (2.8 %) idle (run record
021), release 1.1 31.588, 21.405 (67.8 %) and 1.128 mW (run record 018),
and release 1.0 34.113, 27.175 (79.7 %) and 1.492 mW (run record 014).
Release 1.3's spares went in after the clock tree, so its placement and
tree are release 1.2's; put in earlier, they changed the tree and cost up
to 0.726 mW at full load (run record 023). The spares, with their inputs
tied, draw only leakage: 0.3 uW at each load. In release 1.3.1 the 22
spares of the fix switch as logic and draw 0.014 mW at full and partial
load.

By unit
-------

Power in mW by unit of release 1.3.1 (``scripts/signoff_power_units.py``,
from sign-off's per-instance reports). The top level holds the clock tree,
the repair and hold buffers, the root clock gates and the strobe timing of
the slices.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - full
     - partial
     - idle
   * - ``evp_slice`` (64)
     - 59,523
     - 13.256
     - 8.250
     - 0.012
   * - top level: clock tree, repair and hold buffers, fill and taps
     - 180,368
     - 12.988
     - 10.368
     - 0.717
   * - ``evp_dispatch``
     - 2,366
     - 0.729
     - 0.376
     - 0.078
   * - ``evp_correction``
     - 10,732
     - 0.550
     - 0.049
     - 0.002
   * - ``evp_engine`` (3)
     - 4,155
     - 0.493
     - 0.247
     - 0.001
   * - ``evp_gather``
     - 10,173
     - 0.426
     - 0.130
     - 0.002
   * - ``evp_arbiter``
     - 1,269
     - 0.240
     - 0.185
     - 0.008
   * - ``evp_peak_search``
     - 4,550
     - 0.179
     - 0.069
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
   * - memories (10)
     - 10
     - 0.045
     - 0.004
     - 0.002
   * - spares and their tie cells
     - 2,225
     - 0.014
     - 0.014
     - 0.000
   * - ``evp_regs``
     - 884
     - 0.008
     - 0.007
     - 0.007
   * - total
     - 277,467
     - 29.042
     - 19.710
     - 0.829
   * - ``spares, leakage alone``
     - 2,225
     - 0.0003
     - 0.0003
     - 0.0003

At partial load the clock tree and the registers clocked at every strobe
still make up most of the power, as run record 015 found for release 1.0:
at rest a slice now clocks 30 flip-flops a strobe where it clocked 72.

Clock gating
------------

99.9 % (13,554 of 13,564) flip-flops of the finished netlist are behind
integrated clock gates (``scripts/gated_share.py``, ``make gating-final``),
against the required 90 %. The script counts the spare flops apart; the two
that release 1.3.1 uses are clocked from a leaf behind the acquisition
clock's gate. In idle only the root gates, the reset synchronizers,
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

Release 1.4 candidate
---------------------

``make signoff`` on a clean checkout of commit 941c9aa (run record 034)
ran the same three loads on the candidate's finished layout, with the same
bench runs and windows.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells (mW)
     - of full load
     - limit
     - result
   * - full
     - 29.065
     -
     - release 1.2's 29.081 and the spares' leakage
     - met, 0.016 mW under
   * - partial
     - 19.819
     - 68.2 %
     - 70 %, and 68.4 % against release 1.2
     - met
   * - idle
     - 0.924
     - 3.2 %
     - 12 %
     - met

Each slice's baseline gate opens for a step only in cycle 5 of a step
sample, one sample in four, where the half's step gate above it passes an
edge, so that its enable, which runs along the slice's column, stays still
at the other samples. The 64 gates and the cells that drive their enables
take 0.116 mW at partial load and 0.051 mW at full load. The branch of the
clock tree from the acquisition gate, which runs at the full clock rate at
every load but idle, has 218 buffers to 84 gates and 69 registers and
takes 2.92 mW at full and at partial load. Run record 034 compares both
with the layout of run record 033.

The first layout of the candidate (run record 027) took 29.892 mW at full
load and 69.1 % at partial load. Its clock network took 9.422 mW against
8.770 mW in release 1.3; the tree on ``core_clk`` held 131 cells of
``sg13g2_buf_16``, which spends about three times the internal energy of
an inverter of the same drive, and the branch from the acquisition gate,
open through a run, took 3.0 mW at the full clock rate (run record 029).
The tree is now built from inverters and buffers up to ``sg13g2_buf_8``,
and cells on paths with setup slack to spare are sized down after the
tree's timing repair. On the present layout the clock network takes
8.832 mW at full load by sign-off's report, and 0.776 mW of the 0.924 mW
idle, in its root branches, which run in idle. The self-test takes 0.004 mW at
full load, as its clock is gated off in function.

