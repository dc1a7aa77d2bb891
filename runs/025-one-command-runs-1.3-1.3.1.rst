make signoff and make metal-signoff, each as one command
=========================================================

Records 023 and 024 each stopped at one of the project's own checks after
sign-off had passed, so neither release had a ``make`` run that ended as
one command. This record has those two runs, each from a fresh clone of
commit 1d8469e with ``build/`` and ``HOME`` empty folders and the
environment cleared as CI clears it (``env -i`` with the kit's and the flow
scripts' paths alone). The RTL, flow and sign-off configuration are those of
records 023 and 024; the commits between them changed the project's
checks, the views' make variables and the documents.

Release 1.3: make signoff
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` (``THREADS`` and ``SIGNOFF_JOBS`` at
their default of 8) ended with exit status 0 after 81 minutes. Its
finished DEF has the SHA-256 of ``eco/release.sha256`` (4222540c...), so
the layout is release 1.3's byte for byte. The sign-off report, in the
order the checks ended::

    PASS  bench        16 of 16 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  slack        30 of 30 items passed, 375 s
    PASS  power        4 of 4 items passed, 829 s
    PASS  gatesim      24 of 24 items passed, 918 s
    PASS  lvs          12 of 12 items passed, 1178 s
    PASS  rtl          7 of 7 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1498 s
    PASS  mutants      2 of 2 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 3739 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS evp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures are record 023's: setup +0.181 ns (func, slow corner) and
+11.09 ns (shift), hold +0.108 ns (fast corner), 862 DRC rules with
nothing found (density not checked), LVS clean, IR drop 0.111 % on VDD and
0.094 % on VSS, coverage 98.76 % of lines and 97.51 % of branches, mutants
30 of 30 and 20 of 20 (93.3 % and 90.0 % by the locked bench alone, as
sign-off's notes give them). ``--record`` wrote the 16 ``evp`` figures of
``runs/signoff.csv``, which came out the same as the committed rows.

The project's checks followed in the same command and passed::

    check_route: PASS        setup func slow 0.180 ns, hold func fast 0.108 ns, 0 router violations
    PASS utilization            66.9 % of the core with the spares (58 to 70 % after placement)
    PASS start utilization      61.83 % of the core, 1766502 um2 of cells (at most 62 %)
    PASS spares                 1780 cells, 20185 um2 (1.02 % of the cells' area) in 178 clusters, with 445 tie cells of 3230 um2
    PASS spare reach            0 of 26516 points of the standard-cell area beyond 100 um of a cluster, farthest 99 um
    check_floorplan: 0 misses
    flip-flops 13564, behind clock gates 13554, share 99.9 % (target at least 90 %); spare flops 89, not counted
    check_views: PASS
    workload  standard cells   28.971 mW (total 29.016, macros 0.045, pads 0.000)
    idle      standard cells    0.827 mW (total 0.829, macros 0.002, pads 0.000)
    partial   standard cells   19.681 mW (total 19.685, macros 0.004, pads 0.000)
    PASS idle: 2.9 % of full load (limit 12 %)
    PASS partial: 67.9 % of full load (limit 70 %)
    chains 8, total 13564, shortest 1695, longest 1696

with the four-state reset, band utilization and the clock report between
them. The farthest point from a cluster is 99 um on this layout. Record
023 gave 98 um, printed by the floorplan check on the trial layout with
the spares put in after global placement; the released layout puts them
in after the clock tree, and the documents now give 99 um.

Release 1.3.1: make metal-signoff
---------------------------------

``make metal-signoff SIGNOFF_FLAGS=--record`` (the patch of record 024,
``eco/a13_rerun_start.patch``, is the Makefile's default ``METAL_PATCH``)
ended with exit status 0 after 84 minutes. It rebuilt release 1.3 from the
RTL, whose DEF matched ``eco/release.sha256``, ran the stage, and the whole
sign-off of ``signoff/evp_metal.toml`` with the kit's extra DRC rules. The
changed layout's DEF has the SHA-256 of the one that record 024 signed off
(1eb61ded...); 53 nets were rerouted and none of them has a router
marker::

    PASS  bench        16 of 16 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 385 s
    PASS  slack        30 of 30 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  frozen       6 of 6 items passed, 549 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  power        4 of 4 items passed, 850 s
    PASS  rtl          7 of 7 items passed, 1215 s
    PASS  lvs          12 of 12 items passed, 1257 s
    PASS  ir           2 of 2 items passed, 1374 s
    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 3707 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS evp_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check found 0 changes in base layers, placement, ports, pins,
pin order and outline against release 1.3's DEF; the goals cells added,
removed, resized and moved are 0; equivalence proved all 13,572 registers'
next states equal to the changed RTL's netlist. Setup +0.181 ns (func) and
+11.09 ns (shift), hold +0.108 ns, 862 DRC rules with nothing found
(density not checked), LVS clean, IR drop 0.111 % and 0.094 %, coverage
98.76 % and 97.51 %, mutants 30 of 30 and 20 of 20. ``--record`` wrote the
``evp_metal`` rows of ``runs/signoff.csv``, the same as the committed
rows. The project's checks followed in the same command and passed::

    check_route: PASS
    check_floorplan: 0 misses
    workload  standard cells   28.997 mW (total 29.042, macros 0.045, pads 0.000)
    idle      standard cells    0.827 mW (total 0.829, macros 0.002, pads 0.000)
    partial   standard cells   19.706 mW (total 19.710, macros 0.004, pads 0.000)
    PASS idle: 2.9 % of full load (limit 12 %)
    PASS partial: 68.0 % of full load (limit 70 %)
    flip-flops 13564, behind clock gates 13554, share 99.9 % (target at least 90 %); spare flops 89, not counted
    chains 8, total 13564, shortest 1695, longest 1696
    check_views: PASS

with the four-state reset of the changed RTL between them, and the views of
the changed layout (LEF, netlist, SPEF and Liberty at three corners, each
corner's model written in a session of its own).

Not run again here: sign-off's ``--release`` runs, which records 023 and
024 made on the same DEFs, and the rebuilds of releases 1.0 to 1.2.
