Metal-only ECO of review finding A13, release 1.3.1
===================================================

The fault
---------

The design review's case ``rerun`` (finding A13) fails on the RTL of
releases 1.2 and 1.3. A trigger at ``x[1]`` of a run whose next run starts
at the following strobe is claimed in cycle 4 of that strobe, after the
half's count of samples since the run start has gone back to 0 in cycle 2.
The slice then takes the trigger as not at ``x[1]`` and integrates the ring
entry written before the run's ``x[0]`` in place of ``x[0]``: energy 25,258
in place of 5,555 in the case's first word, nine misses in all. The fix is
the patch ``eco/a13_rerun_start.patch`` of ``rtl/evp.sv``: each half keeps
for one strobe whether its count stood at 1 when the run started
(``half_rerun_second``, one flop a half), and the slices take that as
``run_second`` too. On a copy of the RTL with the patch, ``rerun``,
``pending`` and ``blocked`` pass in the simulator with the claim checks,
and so do the locked runs and ``reach``, ``flush``, ``freeze``, ``ring``,
``catchup`` and ``extremes``. The frozen RTL keeps the fault, so that make
still rebuilds release 1.3's database, and ``signoff/pending`` keeps the
row ``review_rerun`` for it.

The stage
---------

``make metal-eco`` (``METAL_PATCH`` names the patch) takes release 1.3's
finished layout, which this checkout's own build at ``THREADS=8`` repeats
byte for byte and ``eco/release.sha256`` checks by the SHA-256 of its DEF.
It applies the patch to a copy of the sources, synthesizes it with the
release's settings, and compares the layout with the new netlist endpoint
by endpoint (``scripts/eco_patch.py``). Endpoints are register inputs,
clock-gate enables, memory inputs and outputs, with registers, inputs and
memory outputs as free variables, ``scan_en`` and ``test_mode`` at 0. Where
forcing one existing net to a new function mends a group of endpoints, the
stage rewires that net's driver (a rectification); the rest is rebuilt
from nets that the layout already has. Synthesis maps the new logic onto
the spare kinds alone, and each cell is bound to the nearest free spare.
The patch is applied to the database (``flow/eco_metal_apply.tcl``), the
changed nets alone are routed on Metal1 to Metal5 with every other net held
as fixed shapes (``flow/metal_route.tcl``), the held wiring is checked
byte for byte (``scripts/def_held_check.py``), and the flow's final report
and GDS merge run as the flow variant ``metal``.

Three things were found on the way:

- The first patch rebuilt each slice's ``start_second`` input on its own:
  157 spares, up to 587 um from their pins. The rectification found the two
  nets that carry ``half_run_age == 2`` into the slices' buffer trees, each
  mending 32 endpoints, and the patch fell to 22 spares.
- 7 spare pins had no access for the router (DRT-0073) when the patch was
  routed: other nets' wires cover unused spares' pins. ``make`` now asks
  the router first which spares of the released layout it cannot reach
  (``flow/spare_access.tcl``): 129 of 1,780, outputs nearly all, which the
  patch leaves aside.
- The first rectified patch tapped the core reset at the root of its tree,
  270 um away, for the new flop's reset term; the long branch slowed every
  path through the root and sign-off's slack check failed by 0.043 ns
  (``u_core_reset_sync.sync_n`` to the new flop). The patch now takes the
  nearest copy of a signal that has room for a load, and the routed layout
  meets setup by +0.180 ns by the flow's extraction, as release 1.3.

The patch
---------

======================  ====================================================
rectified net           ``_3370_`` and ``_3373_`` (``half_run_age == 2`` of
                        each half, 32 slices each), old drivers moved to
                        new nets that feed the patch
new registers           ``half_rerun_second[0]`` on ``spare_c104_sdfrbpq_1_0``,
                        ``half_rerun_second[1]`` on ``spare_c068_sdfrbpq_1_0``
spares used             22: 7 NAND2, 6 NOR2, 6 inverters, 1 AND-OR, 2 flops
distance to their pins  1,760 um in all, 212 um the longest
clock of the new flops  leaves ``clknet_leaf_50__3341_`` and
                        ``clknet_leaf_59__3341_`` of the acquisition clock,
                        3 to 4 loads each, branches of 20 and 46 um
resets of new flops     tie-high nets with room, 3 to 4 and 4 to 5 loads
edits, nets             65 pin edits, 22 new nets, 53 nets rerouted,
                        147,938 nets held byte for byte
======================  ====================================================

The new flops are left out of the scan chains: joining a chain would move
its order and its shift timing, for two flops of 13,566. The patched
netlist is proved equal to the changed RTL by the project's equivalence run
(``make equivalence-patch``, exit 0).

Bad inputs
----------

``make metal-bad-new_cell`` and ``make metal-bad-wiring`` build the stage
on two patches made from the good one (``scripts/metal_bad_patch.py``),
each in a folder and flow variant of its own. Sign-off then ran on each
with a copy of ``signoff/evp_metal.toml`` that names its layout:

- A new buffer, no spare, between a spare's output and its net. The apply
  script refuses it unless ``ECO_ALLOW_NEW_CELLS=1``; with it, the router
  stops on the buffer's input (no access), and sign-off on the patched,
  unrouted DEF fails ``frozen`` (``base_layers``: the buffer and the fill
  moved to make room for it) and the goal ``cells_added`` (1, at most 0).
  Frozen and goals read the DEF; the copied configuration names the good
  layout's GDS, since this one has none.
- ``A1`` and ``B1`` of the AND-OR spare swapped. Every cell stays and
  ``frozen`` passes, and ``equiv`` fails: 32 registers' next states differ
  from the synthesized netlist (the slices' ``start_second`` of one half).

::

    SIGNOFF FAIL evp_metal_new_cell: failed: frozen, goals
      fail base_layers: 5 changes: FILLER_128_2888 (sg13g2_fill_4 gone ...
      fail cells_added: 1 (at most 0)
    SIGNOFF FAIL evp_metal_wiring: failed: equiv, goals
      fail registers: 32 of 13571 registers' next states differ from the synthesised netlist

The goals that the change's configuration shares with the block
(``bench_events_per_mcycle``, ``die_area_um2``) have no figure in a run of
these checks alone and show as errors there.

Sign-off of release 1.3.1
-------------------------

``make metal-signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran
as one command on a fresh clone of commit c0882ac, with ``build/`` and
``HOME`` empty folders. It rebuilt release 1.3 from the RTL (its DEF
matched ``eco/release.sha256``), ran the stage, and the whole sign-off of
``signoff/evp_metal.toml`` with the kit's extra DRC rules::

    PASS  bench        16 of 16 items passed, 101 s
    PASS  placement    3 of 3 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  slack        30 of 30 items passed, 457 s
    PASS  frozen       6 of 6 items passed, 581 s
    PASS  equiv        6 of 6 items passed, 767 s
    PASS  power        4 of 4 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  lvs          12 of 12 items passed, 1426 s
    PASS  gatesim      24 of 24 items passed, 1552 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 2789 s
    PASS  drc          3 of 3 items passed, 4120 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS evp_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check found 0 changes in each of base layers, placement, ports,
pins, pin order and outline against release 1.3's DEF; cells added,
removed, resized and moved are 0, and 53 nets were rerouted. Equivalence
proved all 13,572 registers' next states equal to the changed RTL's
netlist, the two spare flops included. The RTL check passed as in release
1.3: 996 of 43,426 compare points rest on its random runs, with no
difference. Setup slack is +0.181 ns (func,
slow corner) and +11.09 ns in shift, hold +0.108 ns, as release 1.3. The
DRC deck ran 862 rules with nothing found, density unchecked; IR drop is
0.111 % on VDD and 0.094 % on VSS. The locked bench passed on the changed
RTL, and the case ``rerun`` played in coverage and mutants with the extra
benches, which need every run to pass; coverage is 98.8 % of lines and
97.5 % of branches, and mutants 30 of 30 and 20 of 20. The project's checks
followed and passed: routed timing and router DRC, the floorplan, power at
three loads, the gated share, the four-state reset of the changed RTL and
scan shift::

    workload  standard cells   28.997 mW (total 29.042, macros 0.045, pads 0.000)
    idle      standard cells    0.827 mW (total 0.829, macros 0.002, pads 0.000)
    partial   standard cells   19.706 mW (total 19.710, macros 0.004, pads 0.000)
    PASS idle: 2.9 % of full load (limit 12 %)
    PASS partial: 68.0 % of full load (limit 70 %)

Full load is 0.026 mW over release 1.3 and 0.084 mW under release 1.2; the
fix's 22 spares draw 0.014 mW of it. The run then stopped in the views of
the changed layout: given the changed layout's files through the timing
ECO's own variables, make took the patch as out of date and began to remake
it, and the run was stopped before anything was written over. Commit
47eff8e gives the views variables of their own; with it the views of the
changed layout were built in the same clone and ``check_views.py`` passed
(971 signal pins in the LEF, the netlist and the three Liberty models).
``--record`` wrote the ``evp_metal`` rows of ``runs/signoff.csv``.
Sign-off's ``--release`` run of ``signoff/evp_metal.toml`` on the same
layout ended in SIGNOFF PASS, with the frozen check, the goals and the
record check 18 of 18 passing. With the locked bench alone it caught 28 of
30 and 19 of 20 mutants.

The picture (``runs/evp_layout.png``) is of this layout, from ``make
image-final ECO_DEF=build/flow/metal/evp_metal.def``. The layer comparison
is ``scripts/gds_layer_diff.py`` on the two GDS files (11 minutes): 8 of 34
layers differ, Metal2 to Metal5 and Via1 to Via4, all inside (679.6,
363.5) to (1641.8, 823.8) um; Metal1, the base layers and the top metals
are the same.

Not checked: the new flops are in no scan chain, so the stuck-at faults on
them are not tested by scan; metal density (no fill).
