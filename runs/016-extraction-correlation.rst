Extraction of the flow against sign-off
=======================================

Record 013 found a long repair net at 1.5 ns of slew in the flow's routed
timing and 2.7 ns in sign-off's, and the ECO has kept half of the slew
limit in hand since. We looked for the cause on the finished layout of
release 1.0, with sign-off's parasitics and the flow's own extraction of
the same wires, all at the slow corner.

Cause
-----

Both sides read the same rules file. The platform's ``rcx_patterns.rules``
is a link to the kit's OpenRCX rules, and the two files are identical. The
difference is in the database the flow extracts from.

The platform's wire values (``setRC.tcl``) give every via layer a tenth of
the kit's cut resistance (``set_layer_rc -via Via1 -resistance 2.0E-3``,
2 ohm against the technology LEF's 20). The command writes the value into
the technology of the database, and the flow sources the file in every
stage and in the ECO, so the routed and ECO databases carried 2 ohm per cut
on Via1 to Via4 and 0.4 and 0.22 ohm on TopVia1 and TopVia2. The router's
extraction takes cut resistance from the database. OpenROAD's extraction,
which sign-off runs on a database read from LEF, does not, and sign-off
sets the kit's cut resistances before it extracts anyway.

A two-pin net of over 500 um has about 40 vias per millimetre, 800 ohm of
cuts against 440 ohm of wire, so most of its resistance is in the vias. Over
the nets that could be matched by name, the flow's extraction summed to
0.25 of sign-off's resistance (median net 0.17), while the total
capacitance was within 1 %. The lost resistance shows as wire delay and far
end slew: sign-off's worst slew pin of release 1.0 read::

    slew/func/slow_1p08V_125C: 0 pins over; worst u_gather._11723_/B2 2.283 ns (at most 2.507)

and the flow's extraction of the same net (``net19620``, a 1756 um route
from a ``sg13g2_buf_4`` repair buffer) gave 0.950 ns there.

The corner scaling differed too, but by little. Sign-off scales only
capacitance (1.12 slow, 0.88 fast, none at typical, by the SPEF's
``*C_UNIT``). The flow scaled every column of the rules by 1.11 or 0.89,
which took resistance up 1 to 2 % and capacitance 0.9 % below sign-off.
Extracted again with the kit's cut resistances and the old scaling, the
flow's resistance was within 1.1 % of sign-off's in total.

Fix
---

- ``flow/wire_rc.tcl`` replaces the platform's wire values in every stage
  (``LAYER_PARASITICS_FILE``) and in the ECO. It sets the cut resistances
  of the technology LEF, so the database keeps them. The routed timing and
  clock reports source it again after reading a database, in case the
  database was made with other values, and the placed timing report uses
  it in place of the platform's file.
- ``scripts/scale_rc.py`` scales only the coupling and fringe columns and
  leaves the resistance tables and columns as they are. ``RC_slow`` and
  ``RC_fast`` are now 1.12 and 0.88, as in sign-off.
- The estimate before routing is fitted to the extraction. The platform's
  values (signal 2.07 ohm and 0.173 fF per um) matched the typical corner
  in total capacitance but not the slow one, and gave clock nets over twice
  the wire delay. The new ones are fitted at the slow corner: 0.200 fF per
  um of Steiner length for signals, which matches the total, and 1.30 ohm
  per um from two-pin nets over 100 um. Per layer, a fit over all nets over
  100 um gave 0.156, 0.269, 0.161 and 0.191 fF per um on Metal2 to Metal5,
  and 0.44 ohm per um with 20 ohm per cut.

Agreement on a sample
---------------------

The nets below are the six longest signal nets, the longest from a
``sg13g2_buf_2``, the longest clock nets, ``net19620``, and short nets
near 20 to 300 um. Sign-off's SPEF and each extraction were timed by the
same script (``scripts/net_correlation.tcl``) on the same layout at the
slow corner in mode ``func``. C is the net's total in fF with pins, wire is
the latest load's arrival less the driver's in ps, and slew is the worst at
a load in ns. "Before" is the release's own extraction, "after" the fixed
one.

=====================================  =======  ======  ====  ======  ======  =====  ======  =====  =====  ======  ======  =====
net                                    driver   um      pins  sign-off               before                after
-------------------------------------  -------  ------  ----  ---------------------  --------------------  ---------------------
\                                                             C       wire    slew   C       wire   slew   C       wire    slew
=====================================  =======  ======  ====  ======  ======  =====  ======  =====  =====  ======  ======  =====
net14987                               buf_4    2547    5     667.3   640.4   1.533  662.3   206.6  1.112  668.2   636.4   1.529
net14958                               buf_4    2537    4     608.0   330.0   1.127  600.0   148.4  0.988  605.3   323.8   1.118
net14986                               buf_4    2518    4     613.3   364.6   1.167  605.7   162.9  1.004  611.1   357.0   1.157
net14959                               buf_4    2424    4     607.5   545.4   1.340  603.8   162.1  1.001  609.1   540.6   1.337
net14960                               buf_4    2401    4     606.3   464.4   1.254  602.6   151.5  0.994  608.0   458.6   1.250
net14930                               buf_4    2386    5     646.2   470.5   1.313  637.8   186.9  1.064  643.4   461.7   1.301
clknet_3_0__f__3330_                   buf_16   1771    5     311.6   69.2    0.193  303.6   32.4   0.152  305.8   68.3    0.190
net19620                               buf_4    1756    2     482.0   1186.4  2.283  482.5   317.4  0.950  486.8   1185.1  2.282
clknet_6_0__f_fabric_clk               buf_16   1632    5     268.1   42.3    0.149  268.2   27.6   0.134  270.3   42.5    0.150
net49786                               buf_2    1538    3     233.1   90.7    0.758  226.4   49.6   0.723  228.4   88.3    0.743
net43838                               buf_2    1496    2     375.7   454.8   1.429  373.0   166.8  1.216  376.3   447.5   1.424
net32788                               buf_2    1486    2     367.9   425.2   1.381  365.2   175.0  1.196  368.4   418.5   1.377
clknet_3_1__f_u_dispatch__0006_        inv_16   1474    8     297.2   118.3   0.275  297.2   52.4   0.185  299.6   117.6   0.274
clknet_2_0__f__3330_                   inv_16   1454    6     253.8   47.8    0.169  250.7   24.3   0.143  252.3   47.3    0.167
g_slice[50].u_slice._0852_             o21ai_1  300     2     68.3    21.4    1.045  65.4    6.6    1.001  66.0    20.2    1.011
g_slice[27].u_slice._0857_             o21ai_1  150     2     33.5    5.6     0.538  32.8    1.7    0.527  33.1    5.5     0.532
clknet_2_1_0_u_arbiter__0010_          inv_8    100     2     39.6    6.7     0.056  39.3    2.1    0.054  39.5    6.5     0.056
g_slice[24].u_slice._0529_             nand3_1  60      3     18.7    1.8     0.284  18.2    0.5    0.277  18.3    1.8     0.279
clknet_leaf_36_u_correction__00462_    inv_1    30      2     6.7     0.9     0.063  7.1     0.2    0.065  7.2     0.9     0.066
g_slice[10].u_slice._0287_             inv_2    20      7     21.4    0.9     0.106  21.5    0.1    0.106  21.5    0.9     0.107
=====================================  =======  ======  ====  ======  ======  =====  ======  =====  =====  ======  ======  =====

After the fix the slew is within 4.8 % of sign-off's on every net (median
0.8 %, before 13.7 %, at worst 58 %), the wire delay within 5.6 % on nets
of over 5 ps, and the capacitance within 3.4 %, but for 7.5 % on the 30 um
clock leaf, whose 6.7 fF is mostly pins. Over all matched nets the fixed
extraction reads 1.5 % more capacitance than sign-off's (median net 5 %,
most of it on short nets). The routed timing report of the same layout now
ends on sign-off's worst path:

=================================  =================  =====================  ====================
func, slow corner                  sign-off           flow before            flow after
=================================  =================  =====================  ====================
setup WNS (ns)                     +0.097             +0.149                 +0.057
worst setup endpoint               claim_block[58]    partial_moment[17]     claim_block[58]
hold WNS (ns)                      +0.275             +0.284                 +0.277
=================================  =================  =====================  ====================

Timed with sign-off's SPEF, the router's timing gives the same slews as
sign-off's own timing to 0.003 ns and wire delays to 0.4 %, so what
remains is the extraction itself. The flow is now 0.04 ns pessimistic in setup.

The estimate before routing, on the same placement, compared with
sign-off's extraction (C in fF, wire delay in ps, slew in ns):

=================================  ======================  ======================  ======================
net                                sign-off                estimate before         estimate after
=================================  ======================  ======================  ======================
net19620 (1756 um)                 482.0, 1186.4, 2.283    225.0, 270.5, 0.597     259.6, 209.2, 0.552
net32788 (1486 um)                 367.9, 424.8, 1.378     239.5, 326.8, 0.938     276.4, 249.6, 0.970
clknet_3_0__f__3330_               311.6, 69.3, 0.193      317.8, 139.8, 0.292     318.2, 65.3, 0.190
clknet_6_0__f_fabric_clk           268.1, 42.3, 0.149      242.6, 116.8, 0.240     242.9, 54.5, 0.152
clknet_3_1__f_u_dispatch__0006_    297.2, 118.3, 0.275     236.5, 153.2, 0.322     236.8, 69.4, 0.185
g_slice[50].u_slice._0852_         68.3, 21.4, 1.046       51.4, 16.6, 0.798       58.9, 13.1, 0.908
=================================  ======================  ======================  ======================

Over 38,568 nets that could be matched by name, the estimate's wire
capacitance went from 0.879 to 1.009 of sign-off's at the slow corner. The
wire delay of the long clock nets went from 30 to 176 % over sign-off's to
between 41 % under and 29 % over. Long signal nets are still estimated 25
to 46 % low in capacitance, and their wire delay lower still, because their routes detour and their wires see more
coupling (0.22 to 0.27 fF per um on nets over 500 um), which no value per
um of Steiner length can follow.

Margins of the ECO
------------------

With the extraction within 5 % in slew and 3.4 % in capacitance, half of the
slew limit is no longer needed. We propose ``repair_design -slew_margin 15
-cap_margin 10``: 5 % for the extraction, and the rest for the nets that
the last round re-routes after it has repaired them on estimates. The
setup margin of 0.15 ns rested on the same disagreement and can be looked
at again with the next full run.

Layouts built with the fix
--------------------------

Two pairs of layouts, each pair the same RTL, were built through routing
and the ECO at 4 threads and judged by sign-off's power check at the three
loads (record 017). The first pair is the ring without the quiet units,
the second the final RTL. "Old" is the platform's wire values with the
ECO's 50 % slew margin, "new" this fix with the margins below.

==============================  ========  ========  ========  ========
figure                          ring,     ring,     final,    final,
                                old       new       old       new
==============================  ========  ========  ========  ========
clock buffers                   3,420     3,700     3,231     3,551
repair buffers                  18,621    20,931    21,530    22,298
hold buffers                    3,068     3,031     2,650     3,729
cells remapped by repair        13,592    16,977    11,878    19,520
clock buffers, partial (mW)     6.73      7.76      5.50      6.66
repair buffers, partial (mW)    1.44      1.62      2.04      2.18
hold buffers, partial (mW)      0.11      0.09      0.09      0.12
full load (mW)                  32.395    33.604    30.322    31.937
partial load (mW)               22.843    23.937    20.278    21.753
partial / full                  70.5 %    71.2 %    66.9 %    68.1 %
setup after routing (ns)        -0.601    +0.156    -0.900    +0.225
setup after the ECO (ns)        +0.045    +0.156    +0.030    +0.225
==============================  ========  ========  ========  ========

Setup is the flow's own routed timing at the slow corner, each with its own
extraction (the old one read long nets optimistic). With the fix the
routed layout came out of detailed routing with setup met (+0.156 and
+0.225 ns), where with the old values it read -0.6 and -0.9 ns and the ECO
had to recover it. The clock tree grew
by about 320 buffers and 1.2 mW at partial load: with the kit's cut
resistances the tree builder buffers its long nets more. The tree of
release 1.0 had been built on a quarter of the real resistance and still
met sign-off's clock slew (70 ps against 150 ps at the typical corner), so
the old values were not unsafe there, only wrong. A looser slew aim for the
tree (``-max_slew 0.16``) did not win the power back: it made the tree
deeper and its cells' internal power larger (record 017).

Not checked
-----------

- Sign-off's whole run on a layout built with the fix is record 018.
- The fast and typical corners were not compared net by net, and only
  mode ``func`` was timed. The estimate uses the slow corner's values at
  the fast corner too, 27 % high in capacitance there, which makes hold
  look better before routing than after.
- On the same placement, the old estimate was within 1.5 % of the typical
  extraction in total wire capacitance, so the estimate explains little of
  the gap between power after the tree and routed power (record 015).
- Nets whose names hold brackets are escaped in the SPEF and were left out
  of the whole-design sums, which cover 38,568 of 148,252 nets. The sample
  above includes them.
