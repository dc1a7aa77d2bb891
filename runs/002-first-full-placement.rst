First placements of the full design
===================================

The full RTL of the checkout (``N_ENGINES`` = 3, not yet frozen) went through
``make synth place timing check-floor check-design gating bands`` three
times in an afternoon while the RTL was still changing. Each run took about
a minute for synthesis (8 threads) and a minute for floorplan and
placement, 58 s of it in global placement. The figures below are from the
last run.

Netlist and outline
-------------------

Synthesis maps every register to a plain flop, and the floorplan swaps each
for its scan twin before the outline is sized.

================== ======= ======== ======== ======= ======== ==========
unit               places  cells    logic    flops   macros   area um2
================== ======= ======== ======== ======= ======== ==========
evp_slice          64      62,336   60,608   8,832   0        966,666
evp_gather         3       36,987   34,676   1,869   0        426,347
evp_correction     1       11,032   10,505   1,545   8        172,907
evp_engine         3       4,496    4,418    663     0        73,344
evp_peak_search    1       4,229    4,208    381     0        59,166
evp_dispatch       1       2,590    2,492    455     0        44,328
evp_arbiter        1       1,856    1,777    273     0        28,927
evp_regs           1       932      911      264     0        19,950
evp_event_fifo     1       604      515      159     2        12,357
evp_axis_out       1       221      199      65      0        4,801
top level          1       2,275    44       8       0        21,087
total                      127,558  120,353  14,514  10       1,829,881
================== ======= ======== ======== ======= ======== ==========

Logic cells leave out buffers and tie cells. After the scan swap the cells
take 2,067,585 um2 and the memories 848,655 um2, so the core is 4,719,516
um2 at 62 %, and the die 2688.00 x 1791.72 um (core 2667.84 x 1769.04 um).

The bands follow the cell area of their units:

========== ================ ============ ======================
band       unit             height um    placed utilization
========== ================ ============ ======================
south      evp_slice        706.86       63.5 %
south      evp_gather       275.94       64.7 %
south      evp_peak_search  41.58        62.4 %
middle     evp_dispatch     34.02        60.7 %
middle     evp_engine       52.92        64.6 %
middle     evp_arbiter      22.68        52.8 %
north      memories         635.04       34.2 %
========== ================ ============ ======================

The placed design is at 64.5 % of the core. The floorplan check, the design
check in both modes, and the gated-flop share (99.8 %, 14,482 of 14,514
flops) pass. The eight chains hold 1,814 or 1,815 flops, with one lockup
latch in each of the two chains that reach the fabric flops.

Timing
------

Placed timing at the slow corner, with the derates and uncertainty of the
SDC and placement parasitics, before the clock tree:

================================ ========== ========== ===========
figure                           first run  second     last run
================================ ========== ========== ===========
worst setup slack, core_clk      -5.93 ns   -6.70 ns   -5.39 ns
worst setup slack, fabric_clk    -3.35 ns   +0.68 ns   +1.45 ns
failing correction endpoints     414        419        131
================================ ========== ========== ===========

The fabric misses of the first run ran from ``test_mode`` through the reset
bypass into the register port outputs. ``test_mode`` is constant in
functional operation, so the functional constraints now hold it at 0. The
correction endpoints fell once the registers that take each memory's DOUT
were placed in that memory's pin channel.

What is left is in the RTL. The failing endpoints of the last run, by the
units at their two ends:

================= ================= ======== ========= =====================================================
start             end               worst    endpoints worst path
================= ================= ======== ========= =====================================================
evp_regs          evp_peak_search   -5.393   305       ``u_regs.config_q[93]`` to ``u_peak_search.first_value[189]``
evp_regs          evp_slice         -5.347   2512      ``u_regs.config_q[16]`` to ``g_slice[60].u_slice.baseline[17]``
evp_dispatch      evp_slice         -1.845   98        ``u_dispatch.stage[4]`` to ``g_slice[14].u_slice.u_baseline_gate`` (GATE)
evp_slice         evp_slice         -1.600   437       ``g_slice[2].u_slice.restored[0]`` to ``g_slice[2].u_slice.result[13]``
evp_peak_search   evp_dispatch      -1.391   5         ``u_peak_search.winner_channel[0]`` to ``u_dispatch.event_mark[2]``
evp_dispatch      evp_dispatch      -1.342   1         ``u_dispatch.claimed_now[20]`` to ``u_dispatch.event_mark[0]``
evp_engine        evp_arbiter       -1.264   54        ``g_engine[0].u_engine.event_data[11]`` to ``u_arbiter.elapsed[9]``
evp_correction    evp_correction    -0.655   131       ``u_correction.table_bank[0]`` to ``u_correction.response_data[1]``
evp_gather        evp_gather        -0.496   28        ``g_engine[0].u_gather.row_column[18]`` to ``g_row[6].partial_moment[19]``
evp_engine        evp_engine        -0.463   18        ``g_engine[0].u_engine.event_data[7]`` to ``active``
evp_slice         evp_gather        -0.260   2         ``g_slice[13].u_slice.result[0]`` to ``g_engine[2].u_gather.g_row[1]``
evp_arbiter       evp_arbiter       -0.109   5         ``u_arbiter.live_cycles[0]`` to ``live_cycles[29]``
================= ================= ======== ========= =====================================================

The configuration registers sit in the register port slot in the north
band and reach all 64 slices and the peak search within one core cycle,
through logic, across more than a millimetre. No placement closes that: the
configuration needs a register stage on the core clock near its readers.
The dispatch broadcast to the slices and the clock gate enables of the
slices and the arbiter need the same look. The worst hold, -0.43 ns, is
from the correction's output word into the FIFO memories' data inputs with
ideal clocks, which repair after the clock tree covers.

Not checked here: routing, the clock tree and timing after it (see the
route trial), static IR drop, and the shift mode's timing.
