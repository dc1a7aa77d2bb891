Clock power of the release 1.4 candidate
========================================

Run record 027 left full load at 29.892 mW of standard cells against the
29.081 mW kept from release 1.2, and partial load at 69.1 % against 68.4 %,
with the clock network 0.65 mW over release 1.3's and the cause not found.
This record reads where the clock network's power goes, and the changes
tried from that reading. Each trial took the netlist of run record 027
(commit bed2a84's synthesis, same placement unless said) in a build folder
of its own at 7 or 8 threads, with the change on make's command line or in
the working copy, and rebuilt from the clock tree on.

Two measures are used. "After the tree" is the project's own power script
(``make power-cts``: placement parasitics, activity from the bench's
workload and partial runs on the netlist after the tree). "Sign-off" is
sign-off's power check (``--only power``) on the finished layout with its
own extraction and gate-level activity; it reads the clock network about
1.4 times as high as the script after the tree.

Where the clock power goes
--------------------------

From sign-off's per-instance power and its activity file on the layout of
run record 027:

- A register whose clock runs in every cycle takes 8.5 uW, one clocked in a
  quarter of the cycles 2.1 uW. Most gated clocks run far below the clock
  rate: of the 3,601 buffers of the two trees, 546 run at 1/16 of the
  core clock's rate, 540 at 1/43, 358 at 1/4, 397 not at all, and only 156
  at the full rate.
- The acquisition gate (``u_acq_gate``) is open through a run, and its
  tree, 129 buffers to 84 local gates and 69 registers across the middle
  of the core, took 3.0 mW at full load (2.4 mW in release 1.3 with 128
  buffers). Its registers sit 14 and 15 levels down, since the tree delays
  them to the latency of the gated branches; 67 buffers of one load and
  under 60 um of wire took 0.79 mW of it.
- By cell, sg13g2_buf_16 took 2.48 mW in 131 instances (1.85 mW and 107 in
  release 1.3), 65 of them driving leaves of eight registers. In the
  typical library its internal energy is 0.073 pJ for a rising output at
  the fastest input and smallest load, against 0.020 pJ for sg13g2_inv_16
  of the same drive, whose larger input (0.044 against 0.017 pF) costs
  less than the difference.
- Timing repair's buffers (``rebuffer*``, 20,088 cells) took 2.83 mW and
  its rebuilt logic (``remap*``) 1.42 mW.

Trials
------

After the tree, full and partial load, against 22.714 and 15.551 mW for
the layout of run record 027:

==============================================  ==========  ========  =====================================
change                                          full (mW)   partial   tree
==============================================  ==========  ========  =====================================
local gates placed beside their root gate       23.186      15.834    acquisition tree 153 buffers, 2.26
(a script after global placement)                                     mW against 2.11; not kept
``-max_skew`` 0.6 ns in place of 0.3            --          --        the same tree, buffer for buffer
inverters alone                                 --          --        the tree builder stops: the tree
                                                                      does not reach its root
inverters and buffers up to sg13g2_buf_4        22.143      15.069    latency 3.02 to 3.37 ns (2.24 to
                                                                      2.59); setup repair 14,325 buffers,
                                                                      3,099 hold buffers
inverters and buffers up to sg13g2_buf_8        22.172      15.026    latency 2.14 to 2.51 ns, 3,610
                                                                      buffers; setup repair to +0.124 ns,
                                                                      1,690 hold buffers
the same, slew aim 0.15 ns                      22.742      15.349    3,928 buffers, latency 2.98 to 3.29
the same, slew aim 0.12 ns                      22.949      15.434    4,078 buffers, latency 2.65 to 2.99
the same, slew aim 0.065 ns                     --          --        5,596 buffers, latency 3.09 to
                                                                      3.46, setup -0.22 ns after repair
the same, slew aim 0.075 ns                     --          --        5,145 buffers, latency 3.43 to
                                                                      3.81, setup -0.60 ns after repair
the same, inverters alone at the leaves         --          --        latency 3.16 to 3.54 ns, setup
                                                                      -0.25 ns after repair
==============================================  ==========  ========  =====================================

Gates beside their root gate took the acquisition tree's wires off the
core, but the tree builder still balanced each gate's branch against the
others at the full rate, and the gated branches grew by their new trunks:
the clock network rose by 0.44 mW. A tighter or looser slew aim than the
library's (83.6 ps at the registers) made the tree larger. The tree of
inverters and buffers up to sg13g2_buf_8 kept the latency and took
0.41 mW off the leaves alone.

Sign-off on the finished layouts:

==============================================  ===============  ===============  ==========
layout                                          full (mW of      partial (mW)     partial /
                                                standard cells)                   full
==============================================  ===============  ===============  ==========
run record 027                                  29.892           20.656           69.1 %
tree of inverters and buffers up to             29.240           20.000           68.4 %
sg13g2_buf_8
the same, with power recovery after the         28.820           19.664           68.2 %
tree's repair
==============================================  ===============  ===============  ==========

The clock network went from 9.422 to 8.843 mW with the new tree.
Power recovery (``repair_timing -recover_power 100`` after the repair that
follows the tree, then hold repair again) sized 8,479 cells down and 681 up
and took 0.9 % of the cell area out; combinational power fell from 8.900 to
8.513 mW. The timing ECO's extraction read routed setup +0.139 ns and hold
+0.095 ns, against +0.202 and +0.099 ns without the recovery and +0.155 and
+0.106 ns on the layout of run record 027.

Both changes went in at commit 5d0c476 (``flow/cts.mk``,
``flow/cts_post.tcl``) and 7c43ec0 (``tools/flow.mk``), and
``eco/release.sha256`` names the new DEF. Run record 030 gives the whole
sign-off of that commit's successor from a clean checkout.
