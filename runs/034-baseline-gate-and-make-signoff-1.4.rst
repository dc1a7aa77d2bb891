The slices' baseline gate at step samples only, and make signoff of the candidate
=================================================================================

Run record 033 left the candidate's partial load at 68.9 % of full load,
over the 68.4 % kept from release 1.2. This record finds where the partial
load went, gives the change of commit 96798e6, its layout, and ``make
signoff`` on a clean checkout of commit 941c9aa. Every run was made at 8
threads.

Where the partial load went
---------------------------

Sign-off's per-instance power of the layout of run record 033, at partial
and at full load, was compared cell by cell. Of the cells that draw more at
partial than at full load, the 64 baseline gates of the slices
(``u_baseline_gate``) and the cells that drive their enables stood out:
0.530 mW at partial load and 0.212 mW at full load. In slice 5 at partial
load the enable's driver took 4.4 uW and the gate 4.4 uW, where the
slice's window gate, whose clock runs at every strobe but whose enable is
mostly still, took 0.6 uW. The enable net of that slice runs 367 um along
its column, from its driver to the gate beside the baseline's registers,
and has 73 fF in sign-off's extraction.

The slice opened the gate in cycle 5 of every sample whose baseline was not
frozen, while the half's step gate above it passes an edge in cycle 5 only
at a step sample, one sample in four (specification, Channel slice). The
enable so changed twice a strobe, and the gate's latch followed it while
the clock was low. At full load more tubes are claimed and their
baselines frozen, so the enable rests more often, which is why the gate
took more at partial load than at full load.

The change
----------

``baseline_due`` takes ``step_due`` into its step term (commit 96798e6):

::

    (claim_valid & loading) | (after_claim & step_due & ~loading & ~baseline_frozen)

The baseline register's clock is the half's step clock gated by this
enable. The half's gate opens at ``(stage 4 & loading) | (stage 5 &
step_due)``, from the same ``load_baseline`` and ``baseline_step`` that the
slice copies on the same clock, so the product of the two enables is the
same with and without the new term, and the register is clocked in the
same cycles. Sign-off's ``design`` and ``bench`` checks, ``make
review-bench`` and ``make regs-bench`` passed on the changed RTL; their
runs compare every word with the model's, and the assertion
``shared_read`` in the slice held in each.

Layout
------

Synthesis with sixteen tries gave 113,130 cells (113,216 before). The start
is 61.95 % of the core (1,771,655 um2, at most 62 %), and the timing ECO
ended at setup +0.178 ns and hold +0.091 ns in the flow's extraction. The
DEF's SHA-256, ``923f9228...``, is that of ``make signoff`` below, which
``eco/release.sha256`` names.

Sign-off's power check on this layout, by group of instances, in mW:

==========================  ============  ============  ============  ============
group                       partial, 033  partial, 034  full, 033     full, 034
==========================  ============  ============  ============  ============
slices                      8.380         7.943         13.423        13.159
clock buffers               6.142         6.485         7.682         8.038
repair buffers              2.456         2.588         2.952         3.127
repair's rebuilt logic      1.186         1.007         1.291         1.121
baseline gates and their    0.530         0.116         0.212         0.051
enables' drivers (of the
slices above)
==========================  ============  ============  ============  ============

The baseline gates and their drivers took 0.414 mW less at partial load
and 0.161 mW less at full load. The new netlist's tree differs: its branch
from the acquisition gate holds 218 buffers to the same 84 gates and 69
registers, where that of run record 033 held 148, and takes 2.918 mW at
both loads against 2.393 mW; the tree on ``core_clk`` above the root gates
took 0.634 mW against 0.746 mW. Why the tree builder spent more buffers on
that branch was not traced. Standard cells take 29.065 mW at full load
(28.973 in run record 033) and 19.819 mW at partial load (19.950).

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command on a
clean checkout of commit 941c9aa, with an empty ``build/`` and HOME and the
environment cleared but for the tools' and kit's paths. It ended with exit
status 0 after 146 minutes (user time 518 minutes); ``.ci/run`` on a clean
checkout of the same commit shared the machine for 66 of them and passed.
The DEF has the SHA-256 ``923f9228...`` that ``eco/release.sha256`` names,
the same as the working build above.

::

    SIGNOFF PASS evp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked copies beside
it. ``record`` is not applicable because ``--record`` rewrote the ``evp``
rows of ``runs/signoff.csv`` with this run's figures; the ``evp_metal``
rows are still those of run record 031. The DRC check with the kit's extra
rules took 4,642 s of the run.

==================================  ===============  ===============
figure                              this run         run record 033
==================================  ===============  ===============
setup, func, slow                   +0.179 ns        +0.101 ns
setup, shift, slow                  +11.76 ns        +11.79 ns
hold, fast, both modes              +0.103 ns        +0.104 ns
IR drop, worst rail                 0.113 %          0.097 %
DRC markers (extra rules)           0                0
LVS                                 clean            clean
frozen check                        0 changes        0 changes
clock latency, core_clk, slow       2.42 ns          2.37 ns
clock skew, sign-off's              0.269 ns         0.247 ns
logic cells                         108,123          108,536
cell area, routed                   2,133,459 um2    2,135,745 um2
utilization, routed                 70.5 %           70.6 %
coverage, lines / branches          99.0 / 98.5 %    99.0 / 98.5 %
mutants, all / control              100 / 95 %       100 / 95 %
mutants by the locked bench alone   83.3 / 80.0 %    83.3 / 80.0 %
coverage by the locked bench alone  94.6 / 90.8 %    94.6 / 90.8 %
clock power, full load              8.832 mW         8.532 mW
==================================  ===============  ===============

The control mutant that survives every bench is again number 98 (slice 46,
the integrating branch's condition stuck at 0 in the logic of ``showing``;
run record 033 gives why it changes no value). Sign-off did not prove it
equivalent. The equivalence check notes that 995 of its 43,660 compare
points rest on 20,000 random cycles rather than a proof.

Power at three loads
--------------------

Standard cells, at the typical corner, from sign-off's power check on the
finished layout with the workload, partial and idle runs (``make
signoff-power-ratios``)::

    PASS full load: 29.065 mW of standard cells (at most 29.0813 mW)
    PASS idle: 3.2 % of full load (limit 12.0 %)
    PASS partial: 68.2 % of full load (limit 70.0 %)
    PASS partial against release 1.2: 68.2 % of full load (at most 68.4 %)
    signoff_power_ratios: PASS

==========  ===============  ========  ===============  ========
load        this run         share     run record 033   share
==========  ===============  ========  ===============  ========
full        29.065 mW                  28.973 mW
partial     19.819 mW        68.2 %    19.950 mW        68.9 %
idle        0.924 mW         3.2 %     1.047 mW         3.6 %
==========  ===============  ========  ===============  ========

Full load is 0.016 mW under its bound. The flow's estimate after the tree
gives 67.8 % at partial load and 2.6 % idle (``make power-cts``).

Project checks
--------------

Every other check of ``make signoff`` after the sign-off run passed:

- routed timing: setup +0.178 ns and hold +0.092 ns (func), +11.747 ns and
  +0.092 ns (shift), 0 router violations, no unrouted net;
- the floorplan: start 61.95 % (1,771,655 um2), placed 66.9 % with the
  spares, spares 1,780 cells (1.02 % of the cells' area) in 178 clusters,
  spare reach 100 um at most, 13,644 scan flops in chains of 1,706 (0 to
  3) and 1,705 (4 to 7);
- the gated share on the finished netlist: 13,634 of 13,644 flops (99.9 %);
- the four-state reset (``RESET STATE PASS``), the bands, the clock report,
  the views (LEF, netlist and Liberty at three corners agree);
- the self-test's whole test and its eleven fault runs and the case
  ``rerun`` on the finished netlist (``make netlist-bench``);
- scan shift through eight chains of 1,705 and 1,706 flops (``SCAN PASS``).

The clock report of the flow's extraction gives, at the slow corner,
registers of ``core_clk`` at 2.275 to 2.532 ns (mean 2.427, skew 0.257 ns)
and its memories at 2.038 to 2.213 ns, and registers of ``fabric_clk`` at
1.476 to 1.624 ns (mean 1.542) and its memories at 1.194 ns; at the fast
corner 0.943 to 1.135 ns (mean 1.076) and 0.658 to 0.727 ns (mean 0.696).
The fabric tree is about 0.24 ns shorter than in run record 033 and the
core tree 0.06 ns longer. Between the clocks:

=============================================  ==============  ==============
paths                                          setup, slow     hold, fast
=============================================  ==============  ==============
launched on ``core_clk``, caught on            0.616 ns        0.471 ns
``fabric_clk``
launched on ``fabric_clk``, caught on          0.367 ns        0.244 ns
``core_clk``
=============================================  ==============  ==============

Run record 033 gave 1.192 and 0.400 ns for the first row and 1.041 and
0.201 ns for the second. The integration notes derive the window between
the two clock pins from this table.

Not run
-------

``signoff run --release`` was not run: it refuses ``--only`` and would fail
on the locked bench's mutant bar. ``make metal-signoff`` was not run on this
layout, and the spares that its wiring shuts in were not counted.
