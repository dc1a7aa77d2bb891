make signoff for the release 1.4 candidate
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean
checkout of commit bed2a84, with an empty ``build/`` and HOME and the
environment cleared but for the tools' and kit's paths, at 8 threads. It
ended with exit status 0 after 104 minutes (user time 438 minutes), while
other runs shared the machine. Its DEF has the SHA-256 ``4120e26d...`` of
run record 026's second build, which ``eco/release.sha256`` now names.

Sign-off
--------

::

    SIGNOFF PASS evp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout without the locked copies beside
it; ``signoff lock`` in the project's own checkout printed ``LOCK PASS``.
``record`` is not applicable because ``--record`` rewrote
``runs/signoff.csv`` with this run's figures. The frozen check held ports,
pins, pin order and outline to release 1.3's (``flow/evp_1.3_outline.def``)
with 0 changes in each.

==================================  ===============  ===============
figure                              1.4 candidate    release 1.3
==================================  ===============  ===============
setup, func, slow                   +0.157 ns        +0.181 ns
setup, shift, slow                  +10.97 ns        +11.09 ns
hold, fast                          +0.105 ns        +0.108 ns
IR drop, worst rail                 0.121 %          0.111 %
DRC markers (extra rules)           0                0
LVS                                 clean            clean
coverage, lines / branches          99.0 / 98.5 %    98.8 / 97.5 %
mutants, all / control              100 / 100 %      100 / 100 %
mutants by the locked bench alone   83.3 / 85.0 %    93.3 / 90.0 %
clock power, full load              9.422 mW         8.770 mW
==================================  ===============  ===============

Project checks
--------------

Every check of ``make signoff`` passed: routed timing and router DRC, the
floorplan (start 61.93 %, placed 67.0 % with the spares, spare reach 100
um), the gated share (13,621 of 13,631 flops, 99.9 %), scan shift through
eight chains of 1,703 and 1,704 flops (``SCAN PASS``), the four-state reset,
band utilization, the clock report, the views and power at three loads
against the 12 % and 70 % of that commit's script.

Power at three loads
--------------------

Standard cells, at the typical corner, from sign-off's power check on the
finished layout with the workload, partial and idle runs:

==========  ===============  ========  ===============  ========
load        1.4 candidate    share     release 1.3.1    share
==========  ===============  ========  ===============  ========
full        29.892 mW                  28.997 mW
partial     20.656 mW        69.1 %    19.706 mW        68.0 %
idle        0.855 mW         2.9 %     0.827 mW         2.9 %
==========  ===============  ========  ===============  ========

Full load is over release 1.2's 29.081 mW, and partial load over the
68.4 % kept from it; both are within the specification's 70 % and 12 %.
The power script gained these two bounds after this commit (280fcca, with
keys of their own in a later commit, since the power check after the tree
shares ``power_partial``); run on this run's reports it prints::

    PASS idle: 2.9 % of full load (limit 12.0 %)
    PASS partial: 69.1 % of full load (limit 70.0 %)
    OPEN full load: 29.892 mW of standard cells (at most 29.0813 mW) (pending: ...)
    OPEN partial against release 1.2: 69.1 % of full load (at most 68.4 %) (pending: ...)

The clock tree takes 0.652 mW of the 0.921 mW over release 1.3. On ``core_clk`` the tree
builder made 3,494 buffers against 3,371 in release 1.3, with the deepest
path 21 levels against 18 and a latency of 2.24 to 2.59 ns against 2.15 to
2.52 ns. Read after the tree at the slow corner with placement parasitics,
the memory clock pins arrive 0.05 to 0.26 ns later than in release 1.3 and
the slices' registers 0.125 ns later on average (1.663 against 1.538 ns), so
the whole tree moved. The BIST clock pins add 3.8 fF each, too little to
explain it, and a tree built without the latency setting on the BIST clock
pins came out the same (3,502 buffers, 22 levels). Placement differs from
release 1.3's through the new synthesis and the self-test's fence. The
cause was not found; ``signoff/pending`` lists ``power_full`` and
``power_partial_release``.

The release bar
---------------

A ``--release`` run counts the locked bench alone. Its mutant figure is in
every whole run's notes::

    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

25 of the 30 mutants drawn over all modules are caught, against 26 needed.
Three of the five survivors lie in the self-test, which the locked bench,
written before it, never starts: the result clear (``evp_mbist.sv`` line
313) and the scan hold of BIST_MEN in two wrappers. The self-test's own
bench catches all three. Coverage by the locked bench alone is 94.5 % of
lines and 90.7 % of branches, within the bar. ``--release`` was not run.

Not checked
-----------

The candidate's whole sign-off at the later commits: those add the case
``rerun`` to sign-off's claims bench, ``make netlist-bench`` to ``make
signoff`` and the two power bounds. ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 2142a29 passed with 99.0 %
and 98.5 % coverage and every mutant caught, and ``make netlist-bench`` on
this layout passed all thirteen runs.
