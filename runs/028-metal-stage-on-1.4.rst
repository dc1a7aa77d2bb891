The metal-only stage on release 1.4's layout
============================================

The metal-only stage of release 1.3.1 (run record 024) was taken to release
1.4's layout with a trial patch that is not part of the design. The stage
was run on a copy of the layout of run record 026's second build, whose DEF
is byte for byte the one of ``make signoff`` in run record 027 (SHA-256
``4120e26d...``), with that checksum in a local copy of
``eco/release.sha256``.

What broke
----------

* ``METAL_PATCH`` defaulted to the A13 patch, which release 1.4's RTL
  already holds, so ``patch`` stopped or offered to reverse it. It now has
  no default, ``patch --forward`` stops at once on a patch that the RTL
  holds, and a stamp of the patch's name and content rebuilds the stage
  when either changes (commit 3fa48ae).
* ``make equivalence-patch`` kept the result of the previous patch, since
  make took it as newer than the new netlist, and passed in 0.8 s without
  a check (commit 5ed735e). The equivalence targets also took a failed
  run's result file as up to date and passed on the next call (commit
  ed88010). Both were seen on this stage and mended for every equivalence
  target.
* ``make outline-start`` read ``eco/release.sha256``, which now names the
  release that the metal stage works on; release 1.3's checksum is kept in
  ``eco/release-1.3.sha256`` (commit a256aac).

Trial patches
-------------

The first trial (the FIFO's answer register clocked once more after an
error answer) went through the stage, the routed timing and the
equivalence, but synthesis merged its term into the answer's address
decode, and the stage rebuilt that cone on 17 NOR, NAND and inverter spares
(1,349 um of wire in all). With no AND-OR spare in it, the bad input
``wiring`` could not be made (``metal_bad_patch: the patch has no AND-OR
spare with A1 and B1 on different nets``). It was removed.

The second trial, ``eco/trial_fifo_error.patch``, loads a 1 into the FIFO's
error flag in a core reset cycle with the answer flag set. The flag is read
only with the answer flag, which a core reset clears and only an answer
sets again, so nothing changes at the ports, and the 12 locked bench runs
pass on it. The stage mapped it onto two spares of cluster 162::

    1 gate mapped to 2 cells: spare_c162_a21oi_1_0, spare_c162_inv_1_0
    7 edits, 2 new nets, 7 nets rerouted, 150,034 nets held byte for byte

=============================  ==========  ==========  ==========  ==========
routed timing (check-metal)    setup slow  setup fast  hold slow   hold fast
=============================  ==========  ==========  ==========  ==========
func                           +0.155 ns   +2.030 ns   +0.307 ns   +0.106 ns
shift                          +10.943 ns  +13.519 ns  +0.307 ns   +0.106 ns
=============================  ==========  ==========  ==========  ==========

There were 0 router violations and 0 unrouted nets, and ``make
equivalence-patch`` proved the patched netlist equal to the changed RTL.
The two bad inputs fail in the right checks, each run alone with ``--only``:

* ``new_cell``: ``FAIL frozen ... fail base_layers: 8 changes`` and
  ``fail cells_added: 1 (at most 0)``;
* ``wiring``: ``FAIL equiv ... 1 of 13637 registers' next states differ from
  the synthesised netlist: u_event_fifo.response_error``, and the project's
  own equivalence run ends without a proof (exit 2), which fails.

164 of the 1,780 spares were left aside because the routed wiring covers a
pin, against 129 in release 1.3.
