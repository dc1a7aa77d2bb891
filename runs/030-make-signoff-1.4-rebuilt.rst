make signoff for the rebuilt release 1.4 candidate
===================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command on a
clean checkout of commit fd20752, with an empty ``build/`` and HOME and the
environment cleared but for the tools' and kit's paths. It ended with exit
status 0 after 112 minutes (user time 450 minutes); ``.ci/run`` shared the
machine for 31 of them. The commit holds the clock tree of inverters and
buffers up to ``sg13g2_buf_8`` and the power recovery after the tree's
repair (run record 029). Its DEF has the SHA-256 ``8b1ba8a7...``, which
``eco/release.sha256`` names, the same as the working build of run record
029.

Sign-off
--------

::

    SIGNOFF PASS evp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked copies beside
it; ``signoff lock`` in the project's own checkout printed ``LOCK PASS``.
``record`` is not applicable because ``--record`` rewrote
``runs/signoff.csv`` with this run's figures. The frozen check held ports,
pins, pin order and outline to release 1.3's (``flow/evp_1.3_outline.def``).
The DRC check with the kit's extra rules took 4,767 s of the run.

==================================  ===============  ===============  ===============
figure                              this run         run record 027   release 1.3
==================================  ===============  ===============  ===============
setup, func, slow                   +0.141 ns        +0.157 ns        +0.181 ns
setup, shift, slow                  +10.63 ns        +10.97 ns        +11.09 ns
hold, fast, both modes              +0.097 ns        +0.105 ns        +0.108 ns
IR drop, worst rail                 0.093 %          0.121 %          0.111 %
DRC markers (extra rules)           0                0                0
LVS                                 clean            clean            clean
clock latency, core_clk, slow       2.29 ns          2.34 ns          --
clock skew, sign-off's              0.262 ns         0.337 ns         --
cell area, routed                   2,120,954 um2    2,177,485 um2    2,139,827 um2
utilization, routed                 70.2 %           71.5 %           70.7 %
coverage, lines / branches          99.0 / 98.5 %    99.0 / 98.5 %    98.8 / 97.5 %
mutants, all / control              100 / 100 %      100 / 100 %      100 / 100 %
mutants by the locked bench alone   83.3 / 85.0 %    83.3 / 85.0 %    93.3 / 90.0 %
coverage by the locked bench alone  94.5 / 90.7 %    94.5 / 90.7 %    --
clock power, full load              8.831 mW         9.422 mW         8.770 mW
==================================  ===============  ===============  ===============

Power at three loads
--------------------

Standard cells, at the typical corner, from sign-off's power check on the
finished layout with the workload, partial and idle runs
(``make signoff-power-ratios``)::

    PASS full load: 28.820 mW of standard cells (at most 29.0813 mW)
    PASS idle: 3.2 % of full load (limit 12.0 %)
    PASS partial: 68.2 % of full load (limit 70.0 %)
    PASS partial against release 1.2: 68.2 % of full load (at most 68.4 %)
    signoff_power_ratios: PASS

==========  ===============  ========  ===============  ========
load        this run         share     run record 027   share
==========  ===============  ========  ===============  ========
full        28.820 mW                  29.892 mW
partial     19.664 mW        68.2 %    20.656 mW        69.1 %
idle        0.912 mW         3.2 %     0.855 mW         2.9 %
==========  ===============  ========  ===============  ========

By unit, the slices take 13.280 mW at full load (13.476 in run record 027)
and the top level, which holds the clock tree and the repair buffers,
12.841 mW (13.725). Idle rose by 0.057 mW, in the clock network (0.703 to
0.764 mW of the 0.912 mW there).

Project checks
--------------

Every check of ``make signoff`` after the sign-off run passed:

- routed timing: setup +0.139 ns and hold +0.095 ns (func), +10.619 ns
  and +0.095 ns (shift), 0 router violations, no unrouted net;
- the floorplan: start 61.93 %, placed 67.0 % with the spares, spares
  1,780 cells (1.02 % of the cells' area), spare reach 100 um at most;
- the gated share on the finished netlist: 13,621 of 13,631 flops (99.9 %);
- the four-state reset (``RESET STATE PASS``), the bands, the clock report,
  the views (LEF, netlist and Liberty at three corners agree), power after
  the tree (partial 67.4 %, idle 2.7 % by the flow's estimate);
- the self-test's whole test and its eleven fault runs and the case
  ``rerun`` on the finished netlist (``make netlist-bench``);
- scan shift through eight chains of 1,703 and 1,704 flops (``SCAN PASS``).

The clock report of the flow's extraction gives, at the slow corner,
registers of ``core_clk`` at 2.182 to 2.434 ns (mean 2.294, skew 0.252 ns)
and its memories at 1.964 to 2.085 ns; at the fast corner 0.911 to 1.071 ns
(skew 0.160 ns). The paths between the clocks keep 1.108 and 0.907 ns of
setup and 0.994 and 0.702 ns of hold at the slow corner, and 0.331 and
0.227 ns of hold at the fast corner.

The release bar
---------------

As in run record 027, the locked bench alone catches 25 of the 30 mutants
drawn over all modules (83.3 %, 85 % needed); three of the five survivors
lie in the self-test, which that bench never starts. ``--release`` was not
run.
