make signoff for release 1.2, and the release run
=================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran as one
command on a fresh clone of commit 16d1fca, with ``build/`` an empty folder
and ``HOME`` an empty folder. It rebuilt the design from the RTL to GDS with
the timing ECO, ran the whole sign-off with the kit's extra DRC rules, and
then the project's own checks. It took 83 minutes and ended without error.
Its figures are those of the README, the power report and the integration
notes, and ``--record`` wrote ``runs/signoff.csv``. The layout is the one of
attempt 3 of record 020: the same synthesis, the same start of 1,766,502
um2 and the same routed timing and power.

Two earlier runs
----------------

The first run, on commit 283acec, was started with ``HOME`` unset. Its LVS
check stopped with ``magic exited with -11`` at the start of the extraction;
Magic also crashes so on a three-line script when ``HOME`` is unset and runs
it with ``HOME`` set to an empty folder. The run was stopped. CI runs with
an empty ``HOME``, not an unset one.

The second run, on commit 2291dda, ended the whole sign-off in SIGNOFF PASS,
and then ``make reset-state`` failed: the slice's new assertion
``shared_read`` fired at the first step clock of the four-state reset run,
where the slice's own reset, which comes a cycle after the core's, was still
unknown. Commit 16d1fca makes the assertion wait until that reset is low
(``disable iff (rst !== 1'b0)``). The reset run then passes, and the bench
on a copy of the RTL without ``~baseline_frozen`` in the baseline gate's
enable still fails on the assertion.

Whole sign-off
--------------

::

    PASS  placement    3 of 3 items passed, 91 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  slack        30 of 30 items passed, 437 s
    PASS  power        4 of 4 items passed, 793 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  lvs          12 of 12 items passed, 1447 s
    PASS  gatesim      24 of 24 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 2443 s
    PASS  drc          3 of 3 items passed, 3649 s
    SIGNOFF PASS evp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.140 ns (func, slow corner) and +11.22 ns in shift; hold
+0.105 ns (fast corner). The DRC deck ran 862 rules with the extra ones and
found nothing; density was not checked. IR drop is 0.111 % on VDD and
0.094 % on VSS. Coverage is 98.8 % of lines and 97.5 % of branches, and
every drawn mutant was caught, 30 of 30 and 20 of 20 in control logic, four
replaced as equivalent. The lock check has nothing to compare in a clone
outside the project's folder, so it is not applicable there; ``signoff
lock`` in the project compares the locked files.

Project checks
--------------

::

    check_route: PASS      (ECO: setup +0.138 ns, hold +0.106 ns, 0 router violations)
    gated_share: PASS      flip-flops 13564, behind clock gates 13554, share 99.9 %
    RESET STATE PASS
    check_views: PASS      971 signal pins in LEF, netlist and Liberty
    chains 8, total 13564, shortest 1695, longest 1696   SCAN PASS
    workload  standard cells   29.081 mW
    idle      standard cells    0.827 mW
    partial   standard cells   19.810 mW
    PASS idle: 2.8 % of full load (limit 12 %)
    PASS partial: 68.1 % of full load (limit 70 %)

The clock report gives a core-clock insertion delay of 2.11 to 2.39 ns at
the slow corner (skew 0.281 ns) and a worst clock slew of 0.191 ns; band
utilization is 61 to 70 % in the logic bands. After the clock tree, on
placement parasitics, ``make power-cts`` gave 67.5 % for partial load.

``make signoff`` does not run the project's floorplan check, which CI runs.
It was run afterwards in the same clone, on the same placed layout, without
rebuilding anything::

    PASS utilization            66.4 % of the core (58 to 70 % after placement)
    PASS start utilization      61.83 % of the core, 1766502 um2 of cells (at most 62 %)
    PASS scan chains            lengths 1696 1696 1696 1696 1695 1695 1695 1695, 13564 of 13564 flops

Release run
-----------

With the new record committed (commit 0f4f314), ``signoff run
signoff/evp.toml --release -j 8`` ran once on the same layout (a copy of
the clean run's DEF, GDS and synthesized netlist in a fresh clone, 24
minutes)::

    PASS  drc          3 of 3 items passed, 1197 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1290 s
            note: survivor 5 (all): rtl/evp_peak_search.sv:163: u_dispatch.candidate_enable stuck at 1 ...
            note: survivor 23 (all): rtl/evp_slice.sv:153: '~loading' stuck at 1 ...
            note: survivor 100 (control): rtl/evp_dispatch.sv:438: u_dispatch.quiet_cycles[0] inverted ...
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A release runs the locked bench alone, without the extra benches. The
mutant check then catches 28 of 30 and 19 of 20 in control logic, within
its bars of 85 % and 70 %. Its three survivors are caught in the whole run
above, which plays the extra benches: 5 by the gate bench's ``gates``, 23
by its ``run_start``, and 100 by the case ``ring``.

Releases 1.0 and 1.1
--------------------

Commits c9627af and 2181c12 were each taken again from a fresh clone
through the flow and the timing ECO (``make eco check-eco THREADS=4``), and
their routed timing check gave the figures of records 014 and 018: setup
+0.149 ns and hold +0.103 ns for release 1.0, setup +0.113 ns and hold
+0.101 ns for release 1.1. Release 1.1's route step gave the same
2,277,638 um2 of cells that record 019 read from its log. Sign-off was not
run on them again.
