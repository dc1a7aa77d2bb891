Release notes
=============

Release 1.4 candidate
---------------------

The candidate of release 1.4 adds a memory self-test of the ten SRAMs,
started from the register port at 0x180 (specification, Memory self-test),
takes the fix of design review A13 into the RTL, which release 1.3.1 had
made in the metal layers, and mends two faults of release 1.3.1 and
earlier (Known limits of release 1.3.1). It is a base-layer respin within
release 1.3's outline, memory placement, pins and pin order: sign-off's frozen
check against ``flow/evp_1.3_outline.def``, written from release 1.3's DEF
by ``make outline-start``, found no change to ports, pins, pin order or
outline. The candidate is not released: sign-off's release bar for
mutants, counted on the locked bench alone, is missed (below), and release
1.3.1 stays the release.

What changed
~~~~~~~~~~~~

* ``evp_mbist`` runs March C- with a solid and a checkerboard background on
  every word and bit of all ten macros at once, through their own BIST
  ports, in 92,163 core cycles (576 us). It keeps a fail bit per macro and
  the first failure's macro, address and lowest failing bit. The FIFO halves
  are written on the core clock and read on the fabric clock, as in
  function.
* Every MEN and BIST_MEN is held low while ``scan_en`` or ``test_mode`` is
  1, so scan test no longer writes the memories.
* While the test runs, table accesses complete with SLVERR and the core
  holds acquisition off. A start is refused with SLVERR while acquisition
  runs or an event is on its way out.
* The half's claim of a trigger at ``x[1]`` whose next run starts at the
  following strobe takes the right ring entry (A13, case ``rerun``).
* A block reaches every tube of its window. A tube owned at the decision
  keeps its engine to the end of its window and is blocked from then to
  ``n+32`` (cases ``tail`` and ``tail_losers``). Each slice counts down to
  the end of its tube's latest claim and reads the owned window's samples
  from the engine holds in dispatch.
* The register port takes no write while a read waits for its response,
  and a read that waits behind a write is decided at its own fabric edge
  (``make regs-bench``).
* Each slice's baseline gate opens for a step only in cycle 5 of a step
  sample, where the half's step gate passes an edge, so that its enable
  stays still at the other three samples of four (run record 034).
* Synthesis takes its longest search (effort max) and keeps the smallest of
  sixteen tries, which keeps the start at 61.95 % of the core, under 62 %
  (run records 026, 032 and 034). The spares are held on their sites, so each
  cluster reaches its whole tile (100 um at most).
* The clock tree is built from inverters and buffers up to
  ``sg13g2_buf_8``, and cells on paths with setup slack to spare are sized
  down after the tree's timing repair. On the layout before the mends,
  full load fell from 29.892 to 28.820 mW of standard cells (run record
  029).
* The metal-only stage works on the candidate's layout, and
  ``eco/release.sha256`` names its DEF. A trial patch that is not part of
  the design went through it on the layouts before the mends (run records
  028 and 031, the latter at commit 8d8b64b, where ``make metal-signoff``
  ended in SIGNOFF PASS with no cell added, removed, resized or moved); it
  was not run on the present layout.

What is signed off and what is missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran as one command on a clean checkout of commit 941c9aa
and ended with exit status 0 (run record 034). The whole sign-off in modes
``func`` and ``shift``, with the kit's extra DRC rules, ended in SIGNOFF
PASS (29 checks passed): setup +0.179 ns (func) and +11.76 ns (shift), hold
+0.103 ns, 0 DRC markers, LVS clean, IR drop 0.113 %, coverage 99.0 % and
98.5 %, 30 of 30 mutants and 19 of 20 control mutants caught, and the
frozen check against release 1.3 with no change to ports, pins, pin order
or outline. The project's checks passed: routed timing and router
DRC, the floorplan (start 61.95 %, placed 66.9 %, spare reach 100 um), the
gated-flop share (99.9 %), scan shift, the four-state reset, the bands, the
clock report, the views and power at three loads: 29.065 mW of standard
cells at full load (at most 29.081 mW), 19.819 mW at partial load (68.2 %,
within 70 % and the 68.4 % kept from release 1.2) and 0.924 mW idle (3.2 %,
at most 12 %). The self-test's whole
test and its injected faults pass on the finished netlist, as does the case
``rerun`` (``make netlist-bench``).

Missed:

* Sign-off's ``--release`` run counts the locked bench alone, which was
  written before the self-test and never starts it: it catches 25 of the
  30 mutants drawn over all modules (83.3 %, 85 % needed). The locked
  bench already holds the twelve runs that sign-off allows. ``--release``
  was not run.

Releases 1.3 and 1.3.1 are built from commit 2cee1a8 (README).

Release 1.3.1
-------------

Release 1.3.1 fixes release 1.3 in the metal layers alone. The design
review's finding A13 showed that a trigger at ``x[1]`` whose next run
starts at the following strobe integrates the ring entry written before
the run's ``x[0]`` in place of ``x[0]`` (case ``rerun``, nine misses on
release 1.3). The fix, ``eco/a13_rerun_start.patch`` of ``rtl/evp.sv``,
keeps for one strobe in each half whether its count of samples stood at 1
when the run started. ``make metal-eco`` took it onto 22 of release 1.3's
spare cells, two of them flops, and routed 53 nets on Metal1 to Metal5
with every other wire held (run record 024). The GDS differs from release
1.3's on Metal2 to Metal5 and Via1 to Via4 alone; every base layer, Metal1
and the top metals are unchanged. Its figures come from ``make
metal-signoff`` run from a clean checkout of commit c0882ac (run record
024), and again as one command, with exit status 0, from a clean checkout
of commit 1d8469e, which built the same DEF (run record 025).

What is signed off
~~~~~~~~~~~~~~~~~~

The whole ``signoff run`` of the change (``signoff/evp_metal.toml``) in
modes ``func`` and ``shift``, with the kit's extra DRC rules, ended in
SIGNOFF PASS: the frozen check against release 1.3's DEF found no change to
base layers, placement, ports, pins, pin order or outline; no cell was
added, removed, resized or moved; equivalence with the changed RTL's
netlist and the RTL check passed; setup +0.181 ns (func) and +11.09 ns
(shift), hold +0.108 ns, 0 DRC markers, LVS clean, IR drop 0.111 %,
coverage 98.8 % and 97.5 %, every mutant caught. The project's checks
passed on it: routed timing and router DRC, the floorplan, the gated-flop
share, the four-state reset of the changed RTL, scan shift and the views.
Power is 28.997 mW at full load, 19.706 mW at partial load (68.0 %) and
0.827 mW idle (2.9 %), standard cells alone. The first run stopped once in
the views, whose make variables it shared with the timing ECO; with them
apart (commit 47eff8e) the views were built on the same build and passed,
and the run of record 025 went through them as one command.
Sign-off's ``--release`` run of
the change ended in SIGNOFF PASS, with the record check 18 of 18 (run
record 024).

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``run_second`` into the slices is also set at the first strobe of a run
  when the half's count stood at 1 before it, so the claim of a trigger at
  ``x[1]`` takes ``x[0]`` as the specification says. The case ``rerun``
  passes, and every locked case gives the same words and counters.
- Two flops more: ``half_rerun_second[0]`` and ``[1]``, on spare flops,
  outside the scan chains.

Known limits
~~~~~~~~~~~~

Releases 1.3.1 and earlier keep two faults that the release 1.4 candidate
mends in its RTL:

- A block leaves out every tube that is claimed at its decision, so a tube
  of an older owned window is free again when that window ends, although
  the block's window is claimed to ``n+32``. A trigger whose window meets
  the block only there takes an engine where it is pile-up (case ``tail``).
- The register port decides the second of two waiting accesses only once
  the first is answered. A table read accepted with a write during a core
  reset can then complete with OKAY after the reset, and a table or
  ``LFSR`` write accepted while a read waits is lost in a fabric reset that
  comes after its deciding edge (``make regs-bench``).

Release 1.3
-----------

Release 1.3 adds 1,780 spare cells in 178 clusters to release 1.2, and the
metal-only ECO stage that uses them. The RTL, the synthesis and the
placement of the netlist are release 1.2's. Its figures come from ``make
signoff`` run from a clean checkout of commit c6c5918 (run record 023), and
again as one command, with exit status 0, from a clean checkout of commit
1d8469e, which built the same DEF (run record 025).
Commits c9627af, 2181c12 and 16d1fca still build releases 1.0, 1.1 and
1.2: each was taken again from a clean checkout through the flow and the
timing ECO at 8 threads. Release 1.2's finished DEF came out byte for byte
the same; releases 1.0 and 1.1 gave the routed setup and hold of their run
records (+0.149 and +0.103 ns, +0.113 and +0.101 ns).

What is signed off
~~~~~~~~~~~~~~~~~~

The whole ``signoff run`` in modes ``func`` and ``shift``, with the kit's
extra DRC rules, ended in SIGNOFF PASS on the layout of release 1.3:
setup +0.181 ns (func) and +11.09 ns (shift), hold +0.108 ns, 0 DRC
markers, LVS clean, IR drop 0.111 %, coverage 98.8 % of lines and 97.5 %
of branches, and every mutant caught. ``make signoff`` on commit c6c5918
stopped at the project's floorplan check, which still looked
for the spares in the placed layout after the spares had moved to after
the clock tree. With the check mended (commit c0882ac), the project's
checks ran again on the same build and passed: routed timing and router
DRC, the floorplan with the spares (61.83 % at the start, 66.9 % placed),
the gated-flop share (99.9 %), scan shift through all eight chains, the
four-state reset, band utilization, the clock report, the hand-off views
and power at three loads. Power is
28.971 mW at full load, 19.681 mW at partial load (67.9 %) and 0.827 mW
idle (2.9 %), standard cells alone, against release 1.2's 29.081, 19.810
(68.1 %) and 0.827 (2.8 %). Sign-off's ``--release``
run on the same layout ended in SIGNOFF PASS, with the record check 18 of
18 (run record 023).

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- 1,780 spare cells (NAND2, NOR2, inverters, AND-OR, XOR, buffers, muxes
  and Q-only scan flops with reset, 20,185 um2) in 178 clusters, with 445
  tie cells, put into free sites after the clock tree (run record 023).
  Put in earlier, they changed the tree and raised full-load power by up to
  0.726 mW.
- ``make metal-eco``, ``make metal-signoff`` and ``signoff/evp_metal.toml``
  for a fix of a released layout in the metal layers (README).
- The design review's findings A6 and A13 were worked through, with the
  directed cases ``pending``, ``blocked`` and ``rerun`` and four claim
  checks bound into every slice. A13 found the fault of release 1.3.1.
- The slices' area changes of release 1.2 were measured again with the
  release's synthesis settings (run record 022, specification).

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The case ``rerun`` fails on the RTL of release 1.3, which make keeps so
  that it rebuilds the released database; it is the row ``review_rerun``
  of ``signoff/pending`` and is fixed in release 1.3.1.
- 129 of the 1,780 spares have a pin that the routed wiring covers, and the
  stage leaves them aside. The DOUT registers in the memory channels are
  beyond the spares' reach of 100 um.
- The memories' BIST pins are tied inside the block, so the chip cannot run
  their self-test.
- Metal density was checked by no run, and the block carries no fill.
- Power is at the typical corner only and leaves out glitches.


Release 1.2
-----------

Release 1.2 brings the block's cell area back into its frozen outline at
the planned starting utilization, with the same function at the ports. Its
figures come from ``make signoff`` run from a clean checkout of commit
16d1fca (run record 021). Commits c9627af and 2181c12 still build releases
1.0 and 1.1: each was taken again from a clean checkout through the flow
and the timing ECO (at 4 threads, without sign-off), and its routed timing
check gave the worst setup and hold slack of run records 014 and 018
(+0.149 and +0.103 ns for release 1.0, +0.113 and +0.101 ns for release
1.1).

What is signed off
~~~~~~~~~~~~~~~~~~

The whole ``signoff run`` in modes ``func`` and ``shift``, with the kit's
extra DRC rules, ended in SIGNOFF PASS on the layout of the final RTL, and
every project check passed: the floorplan check with the start at 61.83 %
of the core (at most 62 %) and 66.4 % after placement (at most 70 %),
routed timing and router DRC, the gated-flop share, scan shift through all
eight chains, the four-state reset, band utilization, clock insertion delay
and skew, the hand-off views, and power at three loads. Partial load draws
68.1 % of full-load standard-cell power on the routed layout (19.810 of
29.081 mW), and idle 2.8 %. ``signoff/pending`` is empty. Sign-off's
``--release`` run on the same layout ended in SIGNOFF PASS, with the record
check 18 of 18 (run record 021). ``make views`` builds the same hand-off
views as for release 1.0 (Contents, below), from this layout.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The scan flops are ``sg13g2_sdfrbpq_1``, the twin without ``Q_N``
  (63.50 um2 against 68.95); synthesis maps every register to the plain
  flop without ``Q_N``.
- The flops' tied reset pins and the memories' tied pins share a tie cell
  by eight in place of one each (run record 019: 98,856 um2 of tie cells
  at the floorplan of release 1.1).
- Synthesis is set for area, with four tries of which the smallest is kept.
- The slices carry the baseline shift in 3 bits, start the integral through
  the integral's own adder and share one ring read between the baseline
  step and the catch-up (specification, Channel slice; design review A1 to
  A13, with the assertion ``shared_read`` and the directed cases
  ``extremes``, ``shift`` and ``catchup``).
- After the scan swap the cells take 1,766,502 um2 (61.83 % of the core),
  against 2,013,650 um2 (67.7 %); placed 66.4 % against 70.3 %; routed
  2,119,568 um2 against 2,281,561 (run record 020). The project's
  floorplan check again fails a placement above 70 %, and now also a start
  above 62 %.
- Full-load power fell from 31.588 to 29.081 mW and partial load from
  21.405 to 19.810 mW; partial load is 68.1 % of full load against 67.8 %.
- The four mutants that survived release 1.1 are caught: a gate bench
  counts the clock gates' edges against the specification's rules and
  starts a run at the sample where armed tubes cross, and a proof of the
  arbiter's counters covers bit 17 of ``DEADTIME_DROPS`` (bench README).
  The draw of this release has no survivor in the whole run; the release
  run, which plays the locked bench alone, leaves three that the extra
  benches catch (run record 021).
- The integration notes say how the chip's fill meets the block.

Every locked bench case gives the same words and counters at the ports as
in release 1.1.

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The memories' BIST pins are tied inside the block, so the chip cannot run
  their self-test.
- Power is at the typical corner only and leaves out glitches.
- Sign-off's power check reads about twice the library's clock-pin energy
  of the scan flip-flop (run record 015); the figures above are sign-off's.
- The release run leaves out the kit's extra DRC rules at this size; the
  whole run of record 021 ran them. Metal density was checked by no run,
  and the block carries no fill.
- Two cases that the slices' design review found outside the change were
  not analysed (A13).
- ``evp.gds`` holds filler cells and no metal fill. The contents table of
  release 1.0 below calls them metal fill.

Release 1.1
-----------

Release 1.1 is the power recovery of release 1.0, with the same function
at the ports. Its figures come from ``make signoff`` run from a clean
checkout of commit 2181c12 (run record 018). Release 1.0 stays in the
history at commit c9627af, from which ``make signoff`` built it (run record
014); it was not built again for this release.

What is signed off
~~~~~~~~~~~~~~~~~~

The whole ``signoff run`` in modes ``func`` and ``shift``, with the kit's
extra DRC rules, ended in SIGNOFF PASS on the layout of the final RTL, and
every project check passed: routed timing and router DRC, the gated-flop
share, scan shift through all eight chains, the four-state reset, band
utilization, clock insertion delay and skew, the hand-off views, and power
at three loads. Partial load draws 67.8 % of full-load
standard-cell power on the routed layout (21.405 of 31.588 mW),
within the limit of 70 %, and idle 3.6 %. ``signoff/pending`` is
empty. Sign-off's ``--release`` run on the same layout ended in
SIGNOFF PASS, with the record check 18 of 18 (run record 018). ``make views`` builds the same
hand-off views as for release 1.0 (Contents, below), from this layout.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The slices keep their samples in a ring of four entries, one written per
  strobe, in place of four copies clocked at every strobe, and clock their
  window state and pulse run through a gate of their own (run records 015
  and 017). At rest a slice clocks 30 flip-flops a strobe instead of 72.
- The design review of that change (Q1 to Q7) found that a run start one
  strobe after a trigger overwrote the trigger's ``x[n]`` before the
  integrator read it, in release 1.0 as well. The window's sum now takes
  ``x[n]`` as the specification says. The directed case ``ring`` shows it
  and runs as sign-off's extra bench.
- ``PULSE_LEVEL`` is read a cycle earlier in each sample; a write that
  reaches the slices between cycles 3 and 4 of a sample now first acts at
  the next sample, within the interface's rule.
- The dispatch, arbiter and peak search hold still at rest. The timestamp,
  ``LIVE_CYCLES`` and the arbiter's elapsed count are kept in parts that
  read as plain counters in every cycle.
- The chains' ends reach ``scan_out`` through an AND with ``scan_en``, so
  those pins stay low in functional operation.
- The flow's wire values are fitted to sign-off's extraction, with the
  kit's cut resistances (run record 016). The ECO keeps 15 % of the slew
  limit and 10 % of the capacitance limit in hand, and 0.05 ns of setup
  both after the tree and in the ECO.
- The model's self-test has a hand-worked case of the integral against the
  window's baseline.
- The project's floorplan check allows up to 72 % of the core after
  placement, where it allowed 70 %: the netlist with the sample ring
  places at 70.3 % of the frozen outline.

Every locked bench case gives the same words and counters at the ports as
in release 1.0.

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Four mutants of sign-off's draw survive (the bench's README lists them).
  Two change only clock-gate enables, one needs 131,072 dead-time drops,
  and one needs a run to start at the very sample where a tube first
  crosses.
- The memories' BIST pins are tied inside the block, so the chip cannot run
  their self-test.
- Power is at the typical corner only and leaves out glitches.
- Sign-off's power check reads about twice the library's clock-pin energy
  of the scan flip-flop (run record 015); the figures above are sign-off's.
- The release run leaves out the kit's extra DRC rules at this size; the
  whole run of record 018 ran them. Metal density was not checked.

Release 1.0
-----------

Release 1.0 is the Forecastle-EVP hard macro as closure left it, for chip
integration. Its figures come from ``make signoff`` run from a clean
checkout of commit c9627af (run record 014). The README gives the targets
against those figures, and the power report gives power at the three loads.

What is signed off, and what is not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``signoff run`` in modes ``func`` and ``shift``, with the kit's
extra DRC rules, ended in SIGNOFF PASS on the layout of the final RTL. The
project's own checks passed: routed timing and router DRC, the gated-flop
share on the finished netlist, scan shift through all eight chains, the
four-state reset simulation, band utilization, clock insertion delay and
skew, and the check of the hand-off views.

The block as a whole is not signed off, because partial-load power misses
its limit: 79.7 % of full load on the routed layout against at most 70 %
(power report). It stands in ``signoff/pending`` with its figure and cause.
Sign-off's ``--release`` run on the same layout ended in SIGNOFF PASS; it
judges only its own checks and does not read that row, and it runs its DRC
without the extra rules at this size (run record 014).

Contents
~~~~~~~~

``make views`` builds every view from a clean checkout, through the flow
and the timing ECO where they are not built yet, into ``build/flow/views``.
None of the views is committed.

==========================  =====================================================
file                        content
==========================  =====================================================
``evp.gds``                 the merged layout, with the memories' and the cells'
                            layouts and metal fill
``evp.lef``                 abstract: size, every pin with its layer and shape,
                            obstructions on Metal1 to Metal5 with the pins left
                            open, the supply pins on TopMetal1, nothing on
                            TopMetal2
``evp_slow.lib``,           timing models at 1.08 V 125 C, 1.20 V 25 C and
``evp_typ.lib``,            1.32 V -40 C (memories at -55 C), each written in a
``evp_fast.lib``            session with one corner, from the functional
                            constraints without the ports' driving cell
``evp.v``                   the netlist of the finished layout, without fill and
                            decoupling cells
``evp_slow.spef``,          parasitics extracted from the finished layout at each
``evp_typ.spef``,           corner
``evp_fast.spef``
``evp_func.sdc``,           the constraints of each mode, as timed, with every
``evp_shift.sdc``           helper call resolved
==========================  =====================================================

The views check (``scripts/check_views.py``) holds the LEF's pins, the
netlist's ports and each Liberty file's pins to one set, with their
directions, and the LEF's size to the die. The integration notes give pins,
keep-outs, clocks, resets, port budgets, supplies, test and corners.

Changes since the first signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The front end was changed for partial-load power (run record 011): raw
  samples in the slices with the tests referred to the baseline, the
  integral against the window's baseline, strobe clocks shared per half of
  the array, and a baseline that steps at every fourth sample. The
  arithmetic changed in the specification and the reference model first,
  and each change went through the design review.
- ``BASELINE_SHIFT`` stores at most 6.
- The specification settles what a fabric reset alone does to the register
  port and to the core's configuration.
- The timing ECO repairs slew and capacitance on the extracted layout.
- The functional constraints take each clock's port reference once.

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Partial-load power, as above.
- Five mutants of sign-off's draw survive (the bench's README lists them).
  Two change only clock-gate enables, one inverts a history pointer at
  both its write and its read, one needs 131,072 dead-time drops, and one
  needs a run to start at the very sample where a tube first crosses.
- The memories' BIST pins are tied inside the block, so the chip cannot run
  their self-test.
- Power is at the typical corner only and leaves out glitches.
