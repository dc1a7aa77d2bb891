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

make metal-signoff
------------------

``make metal-signoff METAL_PATCH=eco/trial_fifo_error.patch
SIGNOFF_FLAGS=--record`` then ran on that copy at commit fd94418 (the
stage's results of the runs above kept), with the machine shared by CI::

    PASS  frozen       6 of 6 items passed, 770 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  drc          3 of 3 items passed, 4375 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS evp_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check against the candidate's DEF found no change to base
layers, placement, ports, pins, pin order or outline, and cells added,
removed, resized and moved were 0, with 7 nets rerouted. Setup is +0.157 ns
(func) and +10.97 ns (shift), hold +0.105 ns, IR drop 0.121 %, 0 DRC
markers with the extra rules, LVS clean; full-load power is 29.937 mW, the
candidate's to the third digit. The make run ended with exit status 0
after the project's checks: routed timing and router DRC, the floorplan,
the gated share, the four-state reset of the changed RTL, scan shift, the
views, and power at three loads, where full load and partial load against
release 1.2 show as OPEN under the pending rows, as on the candidate.
``--record`` wrote the ``evp_metal`` rows of runs/signoff.csv.

Not checked: the stage from a clean checkout as one command, and with the
committed power script of the later commit 0704de6 (the run took the one
of its own commit, whose partial bound shared the key ``power_partial``).
