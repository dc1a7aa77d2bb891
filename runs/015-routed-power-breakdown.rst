Partial-load power on the routed layout, by group
=================================================

Release 1.0 draws 79.7 % of full-load standard-cell power at partial load
(record 014). The five changes of record 011 were judged after the clock
tree, where partial load read 74.4 %. Before changing anything more we broke
the routed figure down with the same groups, to see what routing adds and
what runs at both loads.

Method
------

``scripts/power_groups.py`` now also reads sign-off's per-instance power
(``power/instances.tsv``) and the activity that sign-off annotated
(``activity/activity.tcl``), and adds a table by kind of cell. Both columns
below come from the ``make signoff`` run of record 014 on commit c9627af:
"after tree" is ``make power-cts`` (the flow's power engine, placement
parasitics, gate-level activity of the placed netlist), "routed" is
sign-off's power check on the finished layout (its own extraction and
activity), at full load (``workload``) and partial load.

By group
--------

Standard-cell power in mW, memories left out:

==================================================  =====  =======  ======  =======
group                                               after tree      routed
--------------------------------------------------  --------------  ---------------
..                                                  full   partial  full    partial
==================================================  =====  =======  ======  =======
core clock tree up to the root, row and half gates  2.10   2.10     3.13    3.13
row, half and slice clock gates                     0.33   0.25     0.44    0.39
clock branches below row, half and slice gates      2.90   2.60     4.33    3.89
other clock gates and branches                      1.21   0.85     1.87    1.34
captured sample                                     1.33   1.23     1.84    1.80
current sample                                      1.32   1.22     1.81    1.77
previous sample                                     1.31   1.21     1.81    1.78
history entries                                     1.42   1.29     1.99    1.91
level tests, crossing, pulse run, rise              2.12   1.80     2.68    2.42
peak values and the maximum tree                    0.74   0.64     0.99    0.87
baseline update                                     2.43   2.91     2.51    3.11
integrators                                         3.92   0.55     4.39    0.63
window state (claim, owner, countdown)              1.30   0.79     1.77    1.46
strobe timing copies                                0.29   0.28     0.34    0.34
dispatch, arbiter, gather, engines, correction,     3.02   1.38     4.00    2.16
FIFO, output
the rest                                            0.25   0.18     0.27    0.20
total                                               25.98  19.29    34.11   27.18
==================================================  =====  =======  ======  =======

By kind of cell
---------------

Internal (with leakage) and switching power, the latter being the power of
the cell's output net, in mW at partial load:

======================================  ======  ======  =======  ======  =======
kind                                    cells   after tree       routed
--------------------------------------  ------  ---------------  ---------------
..                                      routed  cell    net      cell    net
======================================  ======  ======  =======  ======  =======
clock buffers (the tree)                3,040   2.54    2.73     2.59    5.47
clock gates                             264     0.49    0.05     0.63    0.06
registers                               13,263  8.26    0.58     13.09   0.58
repair buffers                          19,520  0.31    1.07     0.28    1.05
hold buffers                            2,667   0.08    0.02     0.09    0.02
logic of the units                      93,010  1.07    2.04     1.04    1.98
logic remapped or resized by the ECO    8,281   0.03    0.04     0.12    0.19
======================================  ======  ======  =======  ======  =======

The clock-net wire is the "net" column of the clock buffers. After the tree
there were 1,782 hold buffers and 2,008 remapped cells; the ECO brought
them to 2,667 and 8,281.

What routing grows, and what it does not
----------------------------------------

- The clock nets: 2.73 mW after the tree, 5.47 mW routed. The placement
  estimate took about half of the routed capacitance of the clock wires.
  This is the largest growth that comes from routing.
- The registers: 8.26 mW after the tree, 13.09 mW routed, with the same
  flip-flops and the same clock activity. Their growth is the power engine,
  not routing. The 448 ``pulse_run`` flip-flops, clocked once a strobe
  (40 MHz) with their data at rest, read 0.90 uW each after the tree and
  1.74 uW each in sign-off; the library's clock-pin energy of
  ``sg13g2_sdfrbp_1`` (0.0108 pJ rising and 0.0108 pJ falling, data
  steady) gives 0.87 uW. Sign-off's power check reads about twice the
  library's clock-pin energy for these flip-flops. We judge by sign-off, so
  each register that a strobe clocks costs 1.75 uW in its figure, and one
  clocked at every core cycle 7 uW.
- Repair buffers, hold buffers and the units' logic hardly change: 19,725
  repair buffers after the tree, 19,520 routed, 1.3 mW at partial load.

What runs at both loads
-----------------------

At partial load 13.1 mW of the 27.2 mW is registers, nearly all of it clock
pins: the four copies of each sample (7.3 mW with their logic), the
single-bit window and test registers of the 64 slices, the
pulse run and the countdown, each clocked at every strobe although at rest
their data does not move. The clock tree draws 8.1 mW, of which 3.1 mW is
the full-rate tree up to the root, half and unit gates (161 buffers, 22.6 mm
of wire, 16 levels from the port to the ungated timestamp counter). The
dispatch, arbiter and peak search run 2.3 mW at partial load against 2.6 mW
at full load.

Routed F (what does not follow the load) is about 26.5 mW and E (per event
at full load) about 7.6 mW. 70 % needs F at or under 2.06 E.

Not run
-------

- No separate power run: both columns are from record 014.
- Glitch power is not in either figure (zero-delay activity).
