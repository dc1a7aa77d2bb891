Claims held through a block, the register port's deciding edge, and the layout of both
=======================================================================================

Two faults of the release 1.4 candidate's RTL (and of release 1.3.1 and
earlier) were mended in the RTL, and the candidate was laid out again from
the RTL. Every run below was made at 8 threads, each in a build folder of
its own, from the commits named.

The faults
----------

A block left out every tube that was claimed at its decision
(``next_block = marking & ~next_own & ~claimed_now`` in dispatch), and each
slice held one claim with one countdown. A tube owned by an older event
was therefore free again when that event's window ended, although the
block's window was claimed to ``n+32``. In the case of the new bench file
``tail``, A at (3,1) takes an engine at strobe 8, B at (3,5) is pile-up at
36, and C at (3,1) at 44 meets B's window only in column 3: the old RTL gave
C an engine and passed its word, where C is pile-up.

The register port executed one access at a time and decided the second of
two waiting accesses only when the first was answered. A table read
accepted together with a configuration write at ``F = k-2`` of a core reset
completed at ``k+14`` with OKAY instead of SLVERR, and a table or LFSR write
accepted while a read waited was forgotten by a fabric reset at ``G = F+2``
or ``F+4``.

Mends
-----

Dispatch now blocks every tube of the window. A first version kept, in
each slice, the blocked samples that follow an owned window (five bits
more per slice). It gave the right words on every case, but took the
slices from 987,193 to 1,025,990 um2 in synthesis and the start to
62.96 %. The version kept lets each slice count down to the end of its
tube's latest claim, which a block always restarts, and keep its owner
while the owner's engine is held. The owned window's tests (integrated
sample, rise test, last sample) come from the engine holds in dispatch,
which register them for the slices from the values they load, so the
slices lose three comparators each and dispatch gains 12 flops.

The register port takes no write while a read waits for its response, so
a write is always decided at the fabric edge after its acceptance and no
decided write waits behind a read. A read that waits behind a write notes a
core reset from its own deciding edge on and ends with SLVERR.

Tests
-----

Both versions of the block rule gave the same words on every case of the
regenerated model; the model was mended from the specification alone.
On the RTL before the mend:

==============================  ===================================================
run                             result on the previous RTL
==============================  ===================================================
``tail`` (review bench)         11 misses, 11 failures of ``block_reaches_window``;
                                7 words where 1 is right
``tail_losers``                 12 misses, 4 failures; 9 words where 5 are right
``lost``, ``baseline`` (new)    40 and 8 misses
``make regs-bench``             11 of 14 runs fail: both core-reset pairs at
                                ``F = k-2`` (read answered OKAY at ``k+14``), and
                                every fabric-reset run (write accepted while the
                                read waits, and at ``F+2`` and ``F+4`` the word
                                keeps its old value)
==============================  ===================================================

On the mended RTL every case of the locked bench, the review bench, the
register port bench and the self-test bench passes, ``make
review-bench-fails`` and ``make regs-bench-fails`` fail where they must,
and sign-off's function checks (``make function``) passed: coverage 3 of 3,
mutants 2 of 2, bench 16 of 16.

Area at the start
-----------------

The start is the floorplan's (``flow/start_area.tcl``): the netlist after
the scan swap and the shared tie cells; 1,773,627 um2 is 62 % of the core.

================================================  ===========  ============  =================
RTL and synthesis                                 tries        slices (um2)  start (um2)
================================================  ===========  ============  =================
previous candidate, rebuilt (commit 75ea58c)      4            987,193       1,770,548 (61.93 %)
five bits of tail per slice                       4            1,025,990     1,814,317 (62.96 %)
owned window read from the engine holds           4            988,004       1,776,648 (62.07 %)
the same, no core-reset note for writes           4            988,004       1,774,648 (62.02 %)
the same                                          8            988,004       1,773,567 (62.00 %)
the same, kept (commit 0be35b2)                   16           985,243       1,770,537 (61.93 %)
next owner as an AND of the hold (not kept)       4            994,197       1,781,084 (62.18 %)
the holds' tests without registers (not kept)     4            990,728       1,774,637 (62.02 %)
the same (not kept)                               16           989,537       1,776,831 (62.08 %)
================================================  ===========  ============  =================

The spread between two texts of one function is several thousand um2, as
before (run record 026). A change of comments alone gave the same netlist
byte for byte at eight tries. Sixteen tries take about 33 minutes.

Layouts
-------

The previous candidate was rebuilt first, from commit 75ea58c, to check the
machine: its DEF has the SHA-256 ``8b1ba8a7...`` of that commit's
``eco/release.sha256``, and sign-off's power check gave 28.820 mW at full
load and 19.664 mW at partial load, as in run record 030.

=========================  =================  =================  =================
figure                     previous, rebuilt  eight tries        sixteen tries
=========================  =================  =================  =================
setup, func, slow (flow)   --                 +0.093 ns          +0.129 ns
hold, func, fast (flow)    --                 +0.106 ns          +0.105 ns
tree on core_clk           3,610 buffers,     3,439 buffers,     3,280 buffers,
                           18 levels          22 levels          21 levels
tree latency               2.14 to 2.51 ns    2.44 to 2.76 ns    2.29 to 2.65 ns
full load, standard cells  28.820 mW          29.462 mW          28.973 mW
partial load               19.664 mW, 68.2 %  20.494 mW, 69.6 %  19.950 mW, 68.9 %
idle                       0.912 mW, 3.2 %    0.856 mW, 2.9 %    1.047 mW, 3.6 %
=========================  =================  =================  =================

Power is sign-off's power check at three loads (``--only power``, each load
with its own ``--out``); the latencies are the tree builder's. The tree of
the eight-try netlist is deeper at every clock gate, by two to six levels,
with the same sinks on each gate; placement of the units is the same to a
few microns. By sign-off's per-instance power, grouped by cell name:

==================  ===============  ===============  ===============  ===============
group               previous, full   sixteen, full    previous,        sixteen,
                                                      partial          partial
==================  ===============  ===============  ===============  ===============
slices              13.280           13.423           8.249            8.380
clock tree          8.004            7.682            6.194            6.142
repair buffers      2.894            2.952            2.384            2.456
rebuilt logic       1.153            1.291            1.148            1.186
==================  ===============  ===============  ===============  ===============

The layout of sixteen tries meets full load (28.973 against 29.081 mW) and
the specification's 70 % at partial load, and misses the 68.4 % kept from
release 1.2 by 0.5 points: the slices and the repair take more at both
loads, and the tree takes 0.32 mW less at full load but only 0.05 mW less
at partial load. No logic of the change runs at the strobe rate, and the
cause in the netlist was not found. The bound stands open in
``signoff/pending`` (row ``power_partial_release``), and the candidate's
figures come from ``make signoff`` on this layout (run record 033).
