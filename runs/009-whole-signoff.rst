Whole sign-off of the layout after the timing ECO
=================================================

The frozen RTL went through ``make eco check-eco equivalence-eco`` on 8
threads (synthesis, floorplan, placement, clock tree, routing, fill, GDS,
then the two-round timing ECO of record 008), and the whole sign-off ran on
the ECO's DEF and GDS with ``signoff run signoff/evp.toml -j 8 --record
--out build/signoff/evp``, in both modes, in 21 minutes. It ended in
SIGNOFF PASS. ``runs/signoff.csv`` holds the figures it recorded.

The verdicts as the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  crossings    3 of 3 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  macros       15 of 15 items passed, 348 s
    PASS  parasitics   3 of 3 items passed, 353 s
    PASS  electrical   19 of 19 items passed, 353 s
    PASS  slack        30 of 30 items passed, 357 s
    PASS  corners      12 of 12 items passed, 360 s
    PASS  power        4 of 4 items passed, 732 s
    PASS  exceptions   3 of 3 items passed, 743 s
    PASS  constrained  19 of 19 items passed, 743 s
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  sdc          21 of 21 items passed, 744 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  gatesim      24 of 24 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1013 s
    PASS  lvs          12 of 12 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1234 s

Figures from the run's report:

================================ ===============================
figure                           value
================================ ===============================
setup slack, func, slow          +0.062 ns
hold slack, fast                 +0.048 ns
setup slack, shift, slow         +11.04 ns
clock latency, skew              2.17 ns, 0.343 ns
port skew                        0.062 ns
clock-pin slew (typical)         67 ps
static IR drop (worst rail)      0.146 %
power, workload (typical)        40.3 mW
logic cells                      97,332
cell area, utilization           1,951,977 um2, 66.2 %
die                              2545.92 x 1697.22 um
router violations, DRC markers   0, 0
lines, branches covered          98.7 %, 97.3 %
mutants caught, all and control  90 %, 85 %
================================ ===============================

The run before it (``build/signoff/evp-full1``) took the layout without
the ECO and failed only slack (setup -1.218 ns, from the peak search's
registered winner window to the dispatch's blocked claims), the structure
check (the lockup latch and the register port's ignored input bits, since
listed under [[allow]] with their reasons) and the missing record.

What this run does not cover: the kit's extra DRC rules (``[decks]
extra_rules = false``; they run at a release), the inside of the kit's
memories (black boxes in DRC and LVS), glitch power, and IR drop fed at the
chip's TopMetal2 crossings (it was fed over all 33 TopMetal1 pins of each
rail). Partial-load power, the project's own figure, is still open (record
007 and signoff/pending).
