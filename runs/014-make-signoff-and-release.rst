make signoff from a clean checkout, and the release run
=======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran once
as one command on a fresh clone of commit c9627af, with ``build/`` pointing
at an empty folder. It rebuilt the design from the RTL to GDS with the
timing ECO, ran the whole sign-off with the kit's extra DRC rules, and then
the project's own checks. It took 72.5 minutes (308 minutes of CPU) and
ended without error. Its figures are those of the README, the power report
and the integration notes, and ``--record`` wrote ``runs/signoff.csv``.

Whole sign-off
--------------

::

    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 3490 s
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       16 figures were written
    figures: synth_cells=1.1486e+05 die_area_um2=4.321e+06 cell_area_um2=2.1032e+06
             power_mw=34.16 setup_slack_ns=0.096637 hold_slack_ns=0.078378
    SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck ran 862 rules, the extra rules among them; the memories are
black boxes in DRC and LVS. Setup slack is +0.097 ns (func, slow corner),
+10.67 ns in shift; hold +0.078 ns (fast corner). IR drop 0.133 % on VDD
and 0.125 % on VSS with the chip's crossings as feeds. Coverage 98.7 % of
lines and 97.4 % of branches; mutants 27 of 30 and 18 of 20 caught.

Project checks
--------------

::

    check_route: PASS      (ECO: setup +0.149 ns, hold +0.103 ns, 0 router violations)
    gated_share: PASS      flip-flops 13252, behind clock gates 13220, share 99.8 %
    RESET STATE PASS
    check_views: PASS      2545.92 x 1697.22 um, 971 signal pins in LEF, netlist and Liberty
    chains 8, total 13252, shortest 1656, longest 1657   SCAN PASS
    workload  standard cells   34.113 mW
    idle      standard cells    1.492 mW
    partial   standard cells   27.175 mW
    PASS idle: 4.4 % of full load (limit 12 %)
    OPEN partial: 79.7 % of full load (limit 70 %)

The clock report gives a core-clock insertion delay of 2.26 to 2.57 ns at
the slow corner (skew 0.309 ns) and a worst clock slew of 0.234 ns; band
utilization is 64 to 70 % in the logic bands. After the clock tree, on
placement parasitics, ``make power-cts`` gave 74.4 % for partial load.

Against the README and the recorded figures
-------------------------------------------

The README's targets are this run's figures. Against the previous
``runs/signoff.csv`` (the layout of record 009) the record check would
fail on the new design: cells 114,863 against 101,630, cell area 2.103
against 1.952 mm2, power 34.16 against 40.34 mW, wire length 8.95
against 7.72 m. The first ``--release`` run, on the same layout before the
new record was committed, showed exactly that and passed every other
check::

    FAIL  record       12 of 18 items passed
            fail power_mw: 34.16, recorded as 40.344 (within 0.807)
    SIGNOFF FAIL evp (not signed off): 29 passed; failed: record

The release runs its DRC without the extra rules at this size ("the kit's
extra rules were not run: this is a release of over 10,000 cells", 590
rules); the whole run above ran them.

Release run
-----------

With the new record committed (commit 9404d3e), ``signoff run
signoff/evp.toml --release`` ran once on the same layout (a copy of the
clean run's DEF, GDS and netlist, 8 jobs, 18.8 minutes)::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS evp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release. It judges sign-off's own checks
only: the row ``power_partial`` of ``signoff/pending`` has a key of the
project's own, which the release does not read, so the release verdict
does not cover partial-load power, which still misses its limit. Its DRC
left out the extra rules, as above, and metal density was not checked.

Earlier attempts
----------------

Two earlier ``make signoff`` runs from clean checkouts did not end in a
pass: one on commit e9186fc found the three faults of record 013, and one
on commit 15b213c stopped when the disk filled with old build folders.
