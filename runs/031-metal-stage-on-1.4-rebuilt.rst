The metal-only stage on the rebuilt release 1.4 candidate
==========================================================

Run record 028 took the metal-only stage through on the first layout of the
candidate. The rebuilt layout of run record 030 has a DEF of its own
(SHA-256 ``8b1ba8a7...``), which ``eco/release.sha256`` names since commit
66a90bc, so the stage was run again on it.

make metal-signoff
------------------

``make metal-signoff METAL_PATCH=eco/trial_fifo_error.patch
SIGNOFF_FLAGS=--record THREADS=8`` ran as one command in the build folder
of run record 030 (clean checkout of commit fd20752), right after ``make
signoff``, with the environment cleared as there. The patch is the trial of
run record 028 and is not part of the design. The stage checked the DEF
against ``eco/release.sha256`` (``build/flow/evp_eco.def: OK``) and found
166 spares with a pin that the routed wiring shuts in (164 on the first
layout, 129 in release 1.3). It mapped the change onto the same two spares
of cluster 162 as before::

    spare_c162_a21oi_1_0  sg13g2_a21oi_1
    spare_c162_inv_1_0    sg13g2_inv_1
    eco_metal_apply: 7 edits, 2 new nets, 7 nets with changed pins, 5 wires removed, 0 rectified nets
    held nets 146654, identical 146654, differing 0
    changed nets 7, with two or more pins 7, routed 7, entry changed 7

Sign-off of the change (``signoff/evp_metal.toml``)::

    PASS  equiv        6 of 6 items passed, 430 s
    PASS  frozen       6 of 6 items passed, 728 s
    PASS  drc          3 of 3 items passed, 5137 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS evp_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check against the rebuilt candidate's DEF found no change to
base layers, placement, ports, pins, pin order or outline; cells added,
removed, resized and moved were 0, and 7 nets were rerouted. Setup is
+0.141 ns (func) and +10.63 ns (shift), hold +0.097 ns, IR drop 0.093 %,
0 DRC markers with the extra rules, LVS clean, coverage 99.0 % and 98.5 %,
every mutant caught; full load 28.865 mW with the memories, the
candidate's to the fifth digit. The project's routed timing of the change
read setup +0.139 ns and hold +0.096 ns (func), +10.620 and +0.096 ns
(shift), with 0 router violations.

The make run ended with exit status 0 after 116 minutes (user time 478
minutes) and the project's checks on the change: the floorplan (start
61.93 %, placed 67.0 %, spare reach 100 um), the gated share (13,621 of
13,631 flops), the four-state reset of the changed RTL, scan shift through
eight chains (``SCAN PASS``), the views, and power at three loads::

    PASS full load: 28.820 mW of standard cells (at most 29.0813 mW)
    PASS idle: 3.2 % of full load (limit 12.0 %)
    PASS partial: 68.2 % of full load (limit 70.0 %)
    PASS partial against release 1.2: 68.2 % of full load (at most 68.4 %)
    signoff_power_ratios: PASS

Bad inputs
----------

``make metal-bad-new_cell`` and ``make metal-bad-wiring`` built the stage
on the two bad patches in a second clean checkout of commit 8067e73 that
took the build folder of run record 030 (its timing ECO ran again there and
gave the same DEF, checked against ``eco/release.sha256``). Sign-off, run
with ``--only`` on each:

::

    FAIL  frozen  fail base_layers: 8 changes: FILLER_351_1528 (sg13g2_fill_8 gone from 743.52 1338.12 MX), ...
    FAIL  goals   fail cells_added: 1 (at most 0)
    SIGNOFF FAIL evp_metal_new_cell (not signed off): 0 passed; failed: frozen, goals
    FAIL  equiv   fail registers: 1 of 13637 registers' next states differ from the synthesised netlist: u_event_fifo.response_error
    SIGNOFF FAIL evp_metal_wiring (not signed off): 0 passed; failed: equiv, goals

The goals that the change's configuration shares with the block
(``bench_events_per_mcycle``, ``die_area_um2``) and, for ``wiring``, the
cell counts that only the frozen check measures have no figure in a run
with ``--only`` and count as errors there, as in run record 024.
``--record`` wrote the ``evp_metal`` rows of runs/signoff.csv.
