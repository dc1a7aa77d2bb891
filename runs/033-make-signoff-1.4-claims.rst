make signoff for the candidate with claims held through a block
================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command on a
clean checkout of commit c2ae421, with an empty ``build/`` and HOME and the
environment cleared but for the tools' and kit's paths. It ended with exit
status 0 after 119 minutes (user time 432 minutes); ``.ci/run`` on a clean
checkout of the same commit shared the machine for 52 of them and passed.
Synthesis, with sixteen tries, took about 33 minutes of the run. The DEF
has the SHA-256 ``5dc7f857...`` that ``eco/release.sha256`` names, the
same as the working build of run record 032.

Sign-off
--------

::

    SIGNOFF PASS evp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked copies beside
it; ``signoff lock`` in the project's own checkout printed ``LOCK PASS``.
``record`` is not applicable because ``--record`` rewrote the ``evp`` rows
of ``runs/signoff.csv`` with this run's figures; the ``evp_metal`` rows are
still those of run record 031. The DRC check with the kit's extra rules
took 3,892 s of the run.

==================================  ===============  ===============
figure                              this run         run record 030
==================================  ===============  ===============
setup, func, slow                   +0.101 ns        +0.141 ns
setup, shift, slow                  +11.79 ns        +10.63 ns
hold, fast, both modes              +0.104 ns        +0.097 ns
IR drop, worst rail                 0.097 %          0.093 %
DRC markers (extra rules)           0                0
LVS                                 clean            clean
frozen check                        0 changes        0 changes
clock latency, core_clk, slow       2.37 ns          2.29 ns
clock skew, sign-off's              0.247 ns         0.262 ns
cell area, routed                   2,135,745 um2    2,120,954 um2
utilization, routed                 70.6 %           70.2 %
coverage, lines / branches          99.0 / 98.5 %    99.0 / 98.5 %
mutants, all / control              100 / 95 %       100 / 100 %
mutants by the locked bench alone   83.3 / 80.0 %    83.3 / 85.0 %
coverage by the locked bench alone  94.6 / 90.8 %    94.5 / 90.7 %
clock power, full load              8.532 mW         8.831 mW
==================================  ===============  ===============

The worst setup path runs from ``owner_q`` of a slice to its ``step_up``,
the rise test of an owned tube, which was there before. The control mutant
that survives every bench (number 98) holds the integrating branch's
condition at 0 in the logic of ``showing`` in slice 46. ``showing`` then
takes ``showing | subtracting`` in a claim cycle that integrates instead of
holding; ``subtracting`` needs ``last_owned``, which is set only by the
last integrated sample, so it is 0 in every claim cycle that integrates,
and the mutant changes no value. Sign-off did not prove it equivalent. The
equivalence check notes that 1,004 of its 43,660 compare points rest on
20,000 random cycles rather than a proof.

Power at three loads
--------------------

Standard cells, at the typical corner, from sign-off's power check on the
finished layout with the workload, partial and idle runs
(``make signoff-power-ratios``)::

    PASS full load: 28.973 mW of standard cells (at most 29.0813 mW)
    PASS idle: 3.6 % of full load (limit 12.0 %)
    PASS partial: 68.9 % of full load (limit 70.0 %)
    OPEN partial against release 1.2: 68.9 % of full load (at most 68.4 %) (pending: ...)
    signoff_power_ratios: OPEN

==========  ===============  ========  ===============  ========
load        this run         share     run record 030   share
==========  ===============  ========  ===============  ========
full        28.973 mW                  28.820 mW
partial     19.950 mW        68.9 %    19.664 mW        68.2 %
idle        1.047 mW         3.6 %     0.912 mW         3.2 %
==========  ===============  ========  ===============  ========

The flow's estimate after the tree gives 68.3 % at partial load and 3.3 %
idle (``make power-cts``). The bound of 68.4 % stays open as the row
``power_partial_release`` of ``signoff/pending`` (run record 032).

Project checks
--------------

Every other check of ``make signoff`` after the sign-off run passed:

- routed timing: setup +0.129 ns and hold +0.105 ns (func), +11.808 ns and
  +0.105 ns (shift), 0 router violations, no unrouted net;
- the floorplan: start 61.93 % (1,770,537 um2), placed 67.1 % with the
  spares, spares 1,780 cells (1.01 % of the cells' area) in 178 clusters,
  spare reach 100 um at most, 13,644 scan flops in chains of 1,705 and
  1,706;
- the gated share on the finished netlist: 13,634 of 13,644 flops (99.9 %);
- the four-state reset (``RESET STATE PASS``), the bands, the clock report,
  the views (LEF, netlist and Liberty at three corners agree);
- the self-test's whole test and its eleven fault runs and the case
  ``rerun`` on the finished netlist (``make netlist-bench``);
- scan shift through eight chains of 1,705 and 1,706 flops (``SCAN PASS``).

The clock report of the flow's extraction gives, at the slow corner,
registers of ``core_clk`` at 2.248 to 2.492 ns (mean 2.371, skew 0.244 ns)
and its memories at 2.021 to 2.158 ns, and registers of ``fabric_clk`` at
1.694 to 1.877 ns; at the fast corner 0.969 to 1.106 ns and 0.752 to
0.813 ns. The paths launched on ``core_clk`` and caught on ``fabric_clk``
keep 1.192 ns of setup at the slow corner and 0.400 ns of hold at the fast
one; those launched on ``fabric_clk`` and caught on ``core_clk`` keep
1.041 ns and 0.201 ns. The integration notes derive the window between the
two clock pins from these.

Not run
-------

``signoff run --release`` was not run: it refuses ``--only`` and would fail
on the locked bench's mutant bar. ``make metal-signoff`` was not run on this
layout, and the spares that its wiring shuts in were not counted.
