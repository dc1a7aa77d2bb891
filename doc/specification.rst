Forecastle-EVP specification
============================

Forecastle-EVP turns the samples of an 8x8 photomultiplier array into
corrected gamma events. It is one flat hard macro, level ``evp``, in IHP
SG13G2. The core clock runs at 6.25 ns and the register and output side at
12.5 ns. Samples enter on the south edge, pass through 64 channel slices, a
peak search, a set of event engines, an arbiter and one correction pipeline,
and leave as 64-bit words through a FIFO on the north edge.

This document is the specification of the block. Ports, registers and the
order of simultaneous requests are in the interface specification. The
reference model in model/ implements every rule
below bit for bit, and the testbench compares the RTL against it.

Data flow
---------

Samples and channels
~~~~~~~~~~~~~~~~~~~~

Each ADC delivers a 12-bit unsigned sample every fourth core cycle. All 64
samples arrive together on ``adc_data`` in the cycle in which ``adc_strobe``
is high. Channel ``c`` uses bits ``12c+11`` to ``12c`` and sits at tube row
``c / 8`` and column ``c % 8``. While the ADCs run, the strobe is high in
exactly one cycle of every four. The ADCs can be parked, which stops the
strobe. We number the strobes of one acquisition run ``n = 0, 1, 2, ...`` and
call the value of channel ``c`` at strobe ``n`` the sample ``x[n]``. All rules
below are stated per sample. The pipeline that implements them has fixed
latencies in cycles, given in the section on latency.

An acquisition run starts at the first strobe after either the end of a core
reset while ``ACQ_ENABLE`` is 1, a rising edge of ``ACQ_ENABLE``, or the end
of a memory self-test while ``ACQ_ENABLE`` is 1.

Baseline
~~~~~~~~

Each slice keeps a baseline ``b`` as an 18-bit unsigned number in 12.6 fixed
point, and forms the restored sample, a 13-bit signed value::

    r[n] = x[n] - (b >> 6)

using the baseline from before the update at ``n``. At strobe 0 of a run the
baseline is loaded as ``b = x[0] << 6``, and ``r[0] = 0`` whatever the
baseline held before, so at that strobe there is no crossing, ``armed`` is
set exactly when ``REARM_LEVEL`` is above 0, and the sample does not count as
above ``PULSE_LEVEL``. No average step is taken at strobe 0. A run start
loads the baseline of every slice, also one in a claimed window. At every
fourth sample after that (``n = 4, 8, 12, ...``) the baseline either stays
frozen or takes one step of the exponential average with the shift
``k = BASELINE_SHIFT``, and at the other samples it holds::

    b = b + (((x[n] << 6) - b) >>> k)

The shift is arithmetic, so a negative difference rounds toward minus
infinity. The baseline then always stays between 0 and 4095 x 64. The
shift is at most 6 (``BASELINE_SHIFT`` stores 6 for a larger write): with
six fraction bits, a larger shift would round a rise of the pedestal of
under ``2^k / 64`` counts to no step at all, for good. The average's time
constant is about ``4 * 2^k`` samples, 64 samples at the reset value
``k = 4``, four times that of a step at every sample. Stepping at every
fourth sample only quarters the power of the baseline's registers, which
are busy at every load, while drifts of the pedestal are slower than the
longest setting (256 samples, 6.4 us). Recovery after a pedestal step or a
run start on a pulse is four times slower as well.

The baseline is frozen at sample ``n`` when the channel is in a claimed
window at ``n`` (see below), or when ``r[n]`` is above ``PULSE_LEVEL`` and
the run of consecutive samples above ``PULSE_LEVEL`` up to and including
``n`` is at most 64 samples long. The run counts every sample, stepping or
not, and in a window or not. A pedestal step therefore freezes the baseline
for 64 samples and then lets it follow. A window freezes the baseline by
itself and does not reset the run, so three pulses close together on one
tube cannot pull the baseline up unless the tube stays above
``PULSE_LEVEL`` for more than 64 samples in a row, which the baseline then
follows as it would a pedestal step.

Trigger
~~~~~~~

A channel triggers on a crossing, not on a level. Each slice has an ``armed``
flag, cleared when a run starts. At every sample, in this order:

* if ``armed`` and ``r[n] > TRIG_LEVEL``, the sample is a crossing and
  ``armed`` is cleared;
* otherwise, if ``r[n] < REARM_LEVEL``, ``armed`` is set.

A crossing is a candidate when acquisition is enabled, the run has settled
(``n >= SETTLE_SAMPLES``) and the channel is not in a claimed window at
``n``. Crossings that are not candidates are used up, so each pulse is seen
at most once. All comparisons are signed, with the register values taken as
positive. The slices test the raw sample against ``(b >> 6) + LEVEL``, a
13-bit sum, which gives the same result from strobe 1 on and keeps the
comparators quiet at the pedestal.

Peak search
~~~~~~~~~~~

At each strobe the candidate with the largest ``r[n]`` is the winner. On a
tie the lowest channel number wins. The candidates inside the winner's own
window (row and column each within two of the winner) are the same pulse and
are dropped silently. Every other candidate is a loser.

Windows
~~~~~~~

The window of a channel is the 5x5 block of tubes around it, clipped at the
array edge. Two windows overlap when their centres differ by four or less in
both row and column, which is the same as saying that one contains a tube of
the other. Each slice records whether it is claimed, and by what. It counts
down to the end of its tube's latest claim and keeps the owning engine while
that engine is held. The slice reads the owned window's samples (the
integrated ones, the rise test's and the last) from the engine's hold in
dispatch, which counts the window as the claim does, so a block that meets
an owned tube restarts the slice's countdown and leaves the integration as
it was.

Claims are held per tube. A window overlaps a claimed window at a sample
when any of its tubes is claimed at that sample, whatever claim holds it.

An owned window belongs to an event engine. A window claimed at trigger
sample ``n`` is owned for samples ``n+1`` to ``n+31``, and its engine is held
for the same samples. A blocked window has no engine and is claimed for
samples ``n+1`` to ``n+32``. A slice is in a claimed window whether it is
owned or blocked.

Dispatch
~~~~~~~~

Dispatch decides each strobe's winner in this order:

1. If the winner's window overlaps any claimed window, owned or blocked, the
   trigger is pile-up. It gets no engine, ``PILEUP_TRIGGERS`` counts it once,
   and its window is blocked.
2. Otherwise, if no engine is free, the trigger is lost. It gets no engine,
   ``LOST_TRIGGERS`` counts it once, and its window is blocked.
3. Otherwise the lowest free engine takes the event, and the winner's window
   is owned by that engine. ``EVENTS`` counts it.

If the strobe has losers, ``LOST_TRIGGERS`` counts one more, whatever their
number. Every loser's window is blocked, except for tubes in the window that
was just assigned.

A block decided at strobe ``n`` reaches every tube of its window, claimed or
not. A tube that is owned at that moment keeps its claim and its engine
until that claim ends, and is blocked from then to ``n+32``; any other tube
is blocked for samples ``n+1`` to ``n+32``. A tube is thus claimed for as
long as any window that holds it is claimed.

A trigger that gets no engine, and every loser, marks as pile-up each
event whose owned window overlaps its window. A loser whose window overlaps
the window assigned at the same strobe marks that new event as well.

Claims made at the decision for strobe ``n`` take effect for the candidates
of strobe ``n+1``. This is the reason for masking the candidates late in the
pipeline (see latency).

Pile-up inside a window
~~~~~~~~~~~~~~~~~~~~~~~~

A second pulse inside an owned window is found by the slices. At every sample
``m`` from ``n+3`` to ``n+31``, a slice owned by the event whose
``x[m] - x[m-1]`` is larger than ``PILEUP_STEP`` marks the event as pile-up.
At the first sample of a run the rise is taken as 0. The baseline takes no
step in an owned window, so this is the rise of the restored samples as
well, except across a run start inside the window.

Integration
~~~~~~~~~~~

Each owned slice integrates the 32 samples from ``n-2`` to ``n+29``
against the baseline of its window. The baseline takes no average step from
``n+1`` to the end of the window, and its integer part after the update at
``n`` (before any load at ``n+1``), ``B = b >> 6``, is subtracted from every
sample, even where a run start reloads the baseline inside the window::

    sum = x[n-2] + x[n-1] + ... + x[n+29] - 32 * B

The sum is a signed 18-bit number. The two samples before the trigger and
the trigger sample come from a history of raw samples, since the decision
arrives after the trigger. Samples before the start of the trigger's own
run read as that run's ``x[0]``. The three samples up to ``n`` count
against ``B`` even where the baseline still took a step after them. With
``s[m]`` the step of the baseline's integer part at sample ``m`` (0 at a
run start's load, and ``r[m] = 0`` for ``m < 0``), and no run start from
``n-1`` to ``n+29``, the sum is therefore ``s[n-2] + 2 s[n-1] + 3 s[n]``
less than the sum of the restored samples ``r[n-2]`` to ``r[n+29]``. That is zero where the baseline was frozen at
those samples, which a pulse above ``PULSE_LEVEL`` usually makes it, but it
can reach hundreds of counts on a tube that follows a pedestal step when a
neighbour triggers. Keeping raw samples lets the sample ring and the tests of
the front end change only in their low bits at the pedestal, which is where
most of the block's power went.

When the last sample is added, the slice stores the result, clipped at zero
against ``TUBE_THRESHOLD`` (17 bits)::

    v = (sum > TUBE_THRESHOLD) ? sum - TUBE_THRESHOLD : 0

The threshold is subtracted here and nowhere else. A tube of the window
outside the array contributes nothing.

Position and energy
~~~~~~~~~~~~~~~~~~~

With the window centre at row ``rc`` and column ``cc``, the engine forms the
energy and two moments over the tubes of the window::

    E  = sum of v
    Mx = sum of v * (col - cc)
    My = sum of v * (row - rc)

``E`` fits in 22 bits and each moment in 24 signed bits. The offsets are
``128 * M / E`` truncated toward zero, and the positions are::

    x = cc * 128 + 64 + (128 * Mx / E)
    y = rc * 128 + 64 + (128 * My / E)

each clamped to 0 to 1023. When ``E`` is 0 the position is the window
centre (``cc * 128 + 64``, ``rc * 128 + 64``) and the zero-energy flag is
set. The edge flag is set when the window is clipped by the array edge, that
is when ``rc`` or ``cc`` is 0, 1, 6 or 7.

Arbiter
~~~~~~~

The arbiter takes the engines' results in the order in which the events were
assigned, one per cycle at most. For each event, in this order:

1. An event marked as pile-up is dropped and ``PILEUP_DROPS`` counts it.
2. An event that starts less than ``DEAD_TIME`` core cycles after the start
   of the last event passed is dropped, and ``DEADTIME_DROPS`` counts it.
   The start of an event is its timestamp. The elapsed time is counted by a
   counter that saturates at 2^24 - 1 instead of wrapping, and the last
   passed event is forgotten at a core reset, so the first event after a
   reset always passes this test.
3. Otherwise the event is passed to the correction pipeline and ``PASSED``
   counts it.

Dropped events do not restart the dead time. ``DEAD_TIME`` = 0 passes every
event that is not pile-up.

Correction
~~~~~~~~~~

The linearity and gain table is a 32x32 grid of nodes, 32 position units
apart. Each node holds three 16-bit values: the offsets ``dx`` and ``dy``
(signed, in position units) and the gain ``g`` (unsigned, 0x4000 is 1.0).
Node ``(ix, iy)`` lives in bank ``{iy[0], ix[0]}`` at address
``(iy >> 1) * 16 + (ix >> 1)``, with ``dx`` in bits 15:0, ``dy`` in bits
31:16 and ``g`` in bits 47:32. The four nodes of a cell have four different
parities, so all four are read in one cycle.

For a position ``(x, y)`` the cell is ``ix = x >> 5``, ``iy = y >> 5`` and
the fractions are ``f = x[4:0]``, ``g = y[4:0]``. The x factors are
``32 - f`` for column ``ix`` and ``f`` for column ``ix + 1``. In the last
column (``ix = 31``), where node 32 does not exist, the factors are 32 and
0, which folds the weight of node 32 into node 31. The y factors follow the
same rule. Each weight is the product of an x factor and a y factor (0 to
1024, 11 bits) and the four weights sum to 1024. Each interpolated value is
rounded half up::

    d = (w00*d00 + w10*d10 + w01*d01 + w11*d11 + 512) >>> 10

Then::

    xc = clamp(x + dx, 0, 1023)
    yc = clamp(y + dy, 0, 1023)
    energy = min((E * g) >> 14, 65535)

The energy-saturated flag is set when the minimum takes 65535 from a larger
value.

The uniformity map holds 64x64 16-bit thresholds, indexed by
``ux = xc >> 4`` and ``uy = yc >> 4``. Entry ``(ux, uy)`` is in bank
``uy >> 4`` at address ``(uy & 15) * 16 + (ux >> 2)``, lane ``ux & 3``
(bits ``16*lane+15`` to ``16*lane``). Because the corrected position is
clamped first, an event near an edge never reads the far column.

The uniformity test uses a 16-bit Fibonacci LFSR with the polynomial
x^16 + x^14 + x^13 + x^11 + 1. One step is::

    s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}

Each event that reaches the test is compared with the current state, and the
state then takes one step. The event is accepted when ``s <= threshold``, so
0xFFFF accepts every event. A rejected event is counted in
``UNIFORMITY_REJECTS``. The state is loaded by writing ``LFSR``. A core reset
loads 0xACE1, and a write that leaves the state 0, with the bytes that
``wstrb`` keeps, loads 1, because the all-zero state never leaves.

Output word
~~~~~~~~~~~

Accepted events leave as 64-bit words:

=========  =========  ===============================================
bits       field      meaning
=========  =========  ===============================================
63:54      x          corrected x position, 0 to 1023
53:44      y          corrected y position, 0 to 1023
43:28      energy     energy after gain, saturated at 65535
27:4       timestamp  core cycle of the trigger strobe, modulo 2^24
3          spare      always 0
2          saturated  the energy saturated
1          zero       E was 0 and the position is the window centre
0          edge       the window was clipped at the array edge
=========  =========  ===============================================

The timestamp counter is cleared by the core reset and counts every core
cycle after it. When ``core_rst_n`` is first sampled high at rising edge
``k``, the counter reads 0 in the cycle between edges ``k+1`` and ``k+2``
and 1 in the next. An event's timestamp is the counter's value in the cycle
in which the strobe of its trigger sample is high.

FIFO
~~~~

Words go into a 256-entry FIFO built from two 256x32 two-port macros, written
on the core clock and read on the fabric clock. A word that finds the FIFO
full is dropped and counted in ``FIFO_DROPS``. The read side presents words
on the AXI4-Stream port in order.

End of acquisition
~~~~~~~~~~~~~~~~~~

Clearing ``ACQ_ENABLE`` stops new candidates. Events already in flight
complete as long as the strobe runs. If for 16 consecutive core cycles the
core sees ``ACQ_ENABLE`` clear and no strobe arrives, the block discards every event that is still
integrating, clears all windows and frees the engines, without counting
anything. Events that finished integrating before that leave normally. The
root clock of the acquisition logic then stops (``STATUS`` bit 1 reads 0),
which is the idle state.

Throughput
~~~~~~~~~~

An engine is held for 31 samples (124 core cycles) per event and takes a new
event from sample ``n+32``, while the previous result is still being
computed. Three engines therefore sustain three events per 128 cycles, when
no three consecutive events lie less than 32 samples apart. Windows can be
active together only where each pair of centres is five or more apart in
row or in column, so four fit on the array and five never do.

Latency
-------

Cycles are counted from the cycle in which the strobe is high (cycle 0).

==============================================  ======  ==========
step                                            cycle   limit
==============================================  ======  ==========
sample captured                                 1
sample copied, tests and crossing               2 to 3
candidates masked by the claims, first maximum  4 to 5
maximum of the whole array                      6
decision registered, claims written             7       8
==============================================  ======  ==========

The decision for strobe ``n`` must be visible to the masking of strobe
``n+1``, which happens in cycle 4 of that strobe, so cycle 8 of strobe ``n``
is the latest a decision can arrive. The limit of 8 cycles is the
requirement's.

From the end of integration (the cycle in which the last sample, ``n+29``,
is added) to the FIFO write, the requirement allows 30 cycles. The plan used
22: gather 3, engine sums 1, divide 6, arbiter 1, correction 10, FIFO write
1. The RTL takes one cycle more in the divide and one more in the arbiter,
which registers each engine's offer beside itself before deciding. The arbiter waits until no mark for the event can still arrive (the
decision for sample ``n+31`` and the rise test of sample ``n+31``), which
the pipeline reaches within that budget. A unit whose clock gate opens on a
registered valid costs a cycle unless its enable is looked ahead, and such
cycles count here.

Clocks, resets and modes
------------------------

``core_clk`` runs at 6.25 ns. The chip divides ``fabric_clk`` from it by two
and aligns their rising edges, so the two are timed together and every path
between them is a normal single-cycle path. No synchronizer is needed between
them. A handshake between the domains still never depends on which core cycle
a fabric edge falls on.

Each reset port is sampled by its own two-flop synchronizer, and the internal
reset both asserts and releases synchronously. Every register that needs a
reset takes it synchronously, so a reset that falls just before a clock edge
cannot corrupt a register or an SRAM write. ``test_mode`` bypasses the
synchronizers so that the reset ports drive the internal resets directly in
test. While a reset is asserted, every clock gate of its domain is held open,
so that the synchronous resets are taken.

=====================  ============================================  ============================
reset                  clears                                        leaves
=====================  ============================================  ============================
``core_rst_n``         slices, peak search, dispatch, engines,       configuration, tables,
                       arbiter, correction pipeline, counters,       the AXI4-Lite slave
                       LFSR (to 0xACE1), timestamp, FIFO, memory
                       self-test and its results
``fabric_rst_n``       configuration (acquisition disabled),         tables, core units' state
                       AXI4-Lite slave, FIFO, stream output
=====================  ============================================  ============================

Either reset empties the FIFO. A core reset alone leaves a word that is
already presented on the stream (``m_axis_tvalid`` high) until it is taken.
During a fabric reset, words that reach the FIFO are dropped and counted in
``FIFO_DROPS``.

The internal core reset rises just after the second rising edge of
``core_clk`` at which ``core_rst_n`` is sampled low (edge ``j+1`` when ``j``
is the first) and falls just after the second edge at which it is sampled
high (edge ``k+1`` when ``k`` is the first). The register port decides a
core access at the fabric edge that follows the one accepting it (edge
``F+2`` when ``awready``/``wready`` or ``arready`` is taken at ``F``). If
the internal core reset is high in the core cycle that ends at that edge,
the access completes with SLVERR and has no effect. Otherwise the access goes to the core, and it completes with SLVERR
and no effect if the core reset asserts before the core has answered it. An
access accepted during a core reset that has ended by the deciding cycle is
therefore done normally. A table word being written at that
moment is then either written or unchanged. No port accepts a transfer while
the logic behind it is in reset.

The internal fabric reset rises just after the second rising edge of
``fabric_clk`` at which ``fabric_rst_n`` is sampled low (edge ``G+2``, in
core edges, when ``G`` is the first) and falls in the same way after the
release. While it is high the register port accepts no access and gives no
response, and it forgets an access that it has accepted but not yet
answered. A core access that the port has already decided goes on in the
core, which is not in reset, and completes there. Its response is given only
if it comes before the internal fabric reset rises. A table or ``LFSR`` write
accepted at ``F`` therefore takes effect unless the internal fabric reset is
high in the fabric cycle that ends at its deciding edge ``F+2``. That happens
only for ``F = G+2``, and the write then has no effect. A write to a
configuration register is lost in either case, because the fabric reset
clears the configuration.

Each reset must be held low for at least 8 core cycles (4 fabric cycles).
The synchronizer takes two cycles, the clock gates one more to open, and the
cross-domain flags of the FIFO and the register bus need two fabric edges;
8 core cycles covers all of them with margin. The same length holds when
both resets are asserted together. After a reset ends, the first access may
come in the next cycle: a core register access then waits in the register
port until the core is out of reset.

In mode ``shift`` both clock ports carry the 20 MHz test clock in phase,
``scan_en`` and ``test_mode`` are 1, and eight scan chains run from
``scan_in`` to ``scan_out``. In mode ``func``, ``scan_en`` and ``test_mode``
are 0, and each ``scan_out`` is held low by an AND with ``scan_en`` at the
end of its chain.

Clock gating
------------

Clock gating has two levels. At the root, the core acquisition branch (slices,
peak search, dispatch, gather, engines, arbiter) is enabled by the
acquisition enable, any event in flight or a pending register access. The
core correction branch (correction, FIFO write side and the table SRAM
clocks) opens when an event enters the arbiter's output, a register access
is pending or the memory self-test runs. The fabric branches open on
AXI4-Lite activity and on a non-empty FIFO or a presented word, and the
stream branch also while the self-test runs. The root gates' enables are registered next to the
gates. Below them, local gates clock the capture registers of each half of
the array (four tube rows) on ``adc_strobe`` taken straight from the pin, the
rest of the half's slices on the strobe timing that each half keeps (see
Channel slice), the peak search's rows on a shown value or a crossing, its
later stages on a valid candidate, the
gather on an integration that ends, engines and correction stages on their
valids. In the slices only these half gates take the acquisition clock. Each
slice's baseline gate hangs below its half's step gate, which opens in cycle
4 of a run start and in cycle 5 of every fourth sample, and its integrator
gate below the half's sum gate, which opens only where the half has a claim,
an owned tube, or a slice that catches up or subtracts. Each slice's window
gate hangs below the half's apply gate. The
configuration copies in the core are clocked only around register-port
activity and during either reset. A fabric reset alone therefore brings the
reset values of the configuration into the core as a write would: acquisition
stops, and a window in flight uses the reset levels and ``TUBE_THRESHOLD``
from then on. The levels reach the slices a cycle after the core's own copy,
so the sample in processing may use the reset levels with ``ACQ_ENABLE``
still set. In idle only
the root gates, the synchronizers, the low bits of the timestamp counter and
the gate enable registers take every clock. Every clock gate is an integrated gate
(``sg13g2_slgcp_1``) behind the wrapper ``evp_clock_gate``, with its test
enable on ``scan_en``.

The peak search takes its strobe timing from the dispatch, which keeps the
one strobe pipeline of both. Its row gates hang below two strobe gates, one
for the comparisons in cycle 3 and one for the candidates in cycle 4, so the
clock crosses the band once a strobe. A channel that does not cross shows 0
to the peak search, and all-zero samples compare as all zero, so a row takes
the comparison clock only while one of its channels shows a value and once
after. A row's candidates and maxima take the clock only where a channel of
the row crossed and once after, which clears the candidates. The maxima of a
row are read only while the row is valid.

In the dispatch and the arbiter, registers that hold still through a quiet
stretch of a run take the clock only where they can change. The claim
registers load at a decision with a winner or a loser and at the next one,
which writes them back to 0. The claims in force are read only at a decision
with candidates, so they are taken only at a strobe where a channel crossed.
The row, column and timestamp of an assigned event load only at an
assignment. The engine holds step only while an engine is claimed or held,
and a free engine's countdown holds still. A slice is owned only while its
engine is held, so the row rise terms are taken only then and once after.
The pulses to the engines and counters and the end-of-acquisition count run
only around a decision, a held engine, a pulse in flight or a disabled
acquisition. The arbiter's offers, its pass flag and its output valid run
only while an engine offers or an event waits at the output, and the
dead-time deadline loads after a pass and otherwise only in a cycle where
``DEAD_TIME`` has changed its value. A register that does not take the clock
either holds the value it would have loaded or is not read before it loads
again, so what the ports and registers show does not change. The candidates
are cleared by the core reset for the same reason, since they are not read
before the first strobe after it.

The timestamp counter counts every cycle, ``LIVE_CYCLES`` every cycle in
which the core sees ``ACQ_ENABLE`` set, and the arbiter's elapsed count
every cycle while it remembers a passed event. Each is kept in parts. The
low two bits take every counting clock, the next four only in a counting
cycle where the low two are all 1, and the rest only where the low six are
all 1 (the elapsed count has two parts, split after bit 1). A bit of a
binary counter changes only at an edge where every bit below it is 1, so the
parts read as a plain counter in every cycle. A register read or an event's
timestamp taken in any cycle is therefore exactly that of a counter clocked
in every cycle. For example, the timestamp goes from 0x00003F to 0x000040 at
the one edge where all three parts take the clock.

The clock tree is built after placement from the library's inverters of
every size and its buffers up to ``sg13g2_buf_8``. Most of it runs behind
the gates, well below the clock rate, but the branch from the acquisition
gate to the local gates and to the registers clocked in every cycle runs
at the full rate throughout a run. The largest buffer, ``sg13g2_buf_16``,
spends about three times the internal energy of ``sg13g2_inv_16`` at the
same drive, so the tree takes none. After the timing repair that follows
the tree, cells on paths with setup slack to spare are sized down again.
Together these take 1.07 mW off full load, by sign-off's power check, against
the layout of run record 027 (run record 029).

Channel slice
-------------

A slice handles each strobe in cycles 0 to 5, counted from the strobe as in
the section on latency. Strobes come exactly four cycles apart while the
ADCs run (interface specification); a park leaves a longer gap, never a
shorter one. The 32 slices of a half share the half's strobe timing (a
shift register of ``adc_strobe``) and its clocks, which are the only gates
in the slices that take the acquisition clock:

==========  ==========================================  ==============================================
half clock  opens in                                    registers of each slice
==========  ==========================================  ==============================================
capture     cycle 0, on ``adc_strobe`` from the pin     ``captured`` (12)
load        cycle 1                                     ``loading`` (1), the run start
ring 0-3    cycle 2, the gate of the entry written      one ring entry (12 each)
pointer     cycle 2, and every cycle of a core reset    ``ring_newest`` (2), the slice's copy of the
                                                        half's ring pointer, less one
test        cycle 3                                     ``crossing_q``, ``above_pulse``, ``step_up``
apply       cycle 4, and every cycle of a flush or a    the slice's window gate, and below it
            core reset                                  ``claimed_q``, ``owner_q``, ``count``,
                                                        ``first_owned``, ``last_owned``, ``rise_q``,
                                                        ``armed``, ``pulse_run``, ``baseline_frozen``
step        cycle 4 of a run start, cycle 5 of every    the slice's baseline gate, and below it
            fourth sample                               ``baseline`` (18)
sum         a claim or an owned tube in the half, or    the slice's integrator gate, and below it
            a slice that catches up or subtracts        ``integral``, ``phase``, ``start_entry``,
                                                        ``start_second``, ``showing``
==========  ==========================================  ==============================================

A slice has 129 flops at ``N_ENGINES`` = 3. ``BASELINE_SHIFT`` stores at
most 6, so the configuration copies and the slices carry it in 3 bits, and
the baseline's arithmetic shift has three stages. The ring and the gates change
no arithmetic. Every value that the tests, the peak search, the baseline
and the integrator use is the one given under Data flow. The one change
seen at the ports is the cycle in which a new ``PULSE_LEVEL`` is first
used (see Window gate), and it stays within the interface's rule for a
configuration write and a strobe.

Sample ring
~~~~~~~~~~~

The slice keeps its raw samples in a ring of four 12-bit entries and holds
no other copy of them. The half keeps the ring pointer ``ring_next``
(2 bits, cleared by the core reset), which names the entry written at the
next strobe, so that entry holds the oldest sample. In cycle 2 the half opens
the ring gate of that entry, the entry takes ``captured``, and the pointer
advances by one at the same edge. Each slice keeps its own copy of the
pointer less one, ``ring_newest``, which names the entry written last. It is
clocked by the half's pointer gate at the same edge and set to 3 by the same
reset, so that the selects of the slice's read multiplexers stay inside the
slice and the newest entry is read without a decrement. With ``p = ring_next`` after the write
of strobe ``m``, the entries hold:

=========  ==========================================================
entry      sample
=========  ==========================================================
``p - 1``  ``x[m]``
``p - 2``  ``x[m-1]``
``p - 3``  ``x[m-2]``
``p``      ``x[m-3]``, overwritten at the next strobe
=========  ==========================================================

Each entry holds what the last write left in it, also a sample of an earlier
run. Entries are not cleared, because no read takes a sample from before
the trigger's own run (below).

``captured`` holds ``x[m]`` from cycle 1 to cycle 4, and ``x[m+1]`` from
cycle 5, so the level tests, the peak value, the start of the integral and
each owned sample read it up to cycle 4. The peak search takes its inputs by
the end of cycle 4. The rise test in cycle 3 reads ``x[m-1]`` from entry
``p - 2`` and the baseline step in cycle 5 reads ``x[m]`` from entry
``p - 1``. A slice has two read multiplexers. The rise test has one of
its own, because its read in cycle 3 can meet the integrator's last
catch-up read in cycle 7 of the strobe before. The baseline step shares the
other with the integrator's catch-up (below). The two never read in the same
cycle. The catch-up runs in cycles 5 to 7 after a claim, and the claim has
frozen the baseline at that sample, so the slice's baseline gate stays
closed in cycle 5. The next step or run-start load of the slice comes at
the next strobe, no earlier than cycle 8, because strobes are at least four
cycles apart. An assertion in the slice checks that the baseline gate is
never enabled during a catch-up.

The integrator reads the three samples up to the trigger by an entry
number of its own. When the claim for trigger ``n`` arrives (cycle 4 of
strobe ``n+1``), it stores ``p`` as ``start_entry``, computed in the slice
as ``ring_newest + 1``. It then adds
``x[n-2]`` from entry ``start_entry`` in cycle 5, ``x[n]`` from
``start_entry + 2`` in cycle 6 and ``x[n-1]`` from ``start_entry + 1`` in
cycle 7. Entry ``start_entry`` is next written at the end of cycle 6 (strobe
``n+2``) and ``start_entry + 1`` at the end of cycle 10 (strobe ``n+3``), so
each read comes before its entry is overwritten, also when the strobe stops.
The claim arrives in cycle 4 of the strobe after the trigger however long
the gap between the two, because the half's claim clock follows its own
strobe timing.

The claim cycle starts the integral at ``x[n+1] - 32 B`` through the
integral's own adder, which is 18 bits wide with the sign. In that cycle the
adder's first operand is ``{1'b1, ~B, 5'b11111}``, the complement of the
zero-extended ``{B, 5'b0}`` (``-32 B - 1``) in place of the integral, its
second operand is the captured sample extended with zeros, and its carry-in
is 1. The carry-in is 1 otherwise only in the subtraction cycle, where the
second operand is the inverted threshold. Only an owned claim starts the
integral; a blocked claim reaches the window state and not the integrator.
An owned claim comes only after the tube's last window has ended, so no
catch-up or subtraction meets it. While the tube is neither owned nor
taking an owned claim, the adder's second operand is 0. After the last
integrated sample and the subtraction the adder follows the captured sample
while the tube stays owned, and the integrator's gate is closed, so the
integral holds its result.

Samples before a run start read as the run's ``x[0]`` (Data flow). The
ring writes only the sample of each strobe, so two reads stand in for that
rule. The rise test at the run start is held at 0, as ``r`` of that sample
is. The half counts the samples since the run start up to 3; when the claim
of a trigger at ``x[1]`` arrives, the slice notes it in ``start_second`` and
adds the entry of ``x[0]`` twice, in place of the sample before it. A
trigger at ``x[0]`` cannot occur, and from ``x[2]`` on every sample read is
of the run. A run start never writes an entry that a window of the previous
run still has to read: with a trigger at ``n`` and the next run starting at
``n+1``, the window's integral still takes ``x[n-2]``, ``x[n-1]`` and
``x[n]`` of its own run. Its claim arrives in cycle 4 of the new run's first
strobe, after the count has gone back to 0 in cycle 2, so from release
1.3.1 each half also keeps, for that one strobe, whether the count stood at
1 when the run started (``half_rerun_second``), and the slice takes that as
a trigger at ``x[1]`` too. Releases 1.2 and 1.3 lack it and integrate the
entry written before ``x[0]`` there (design review A13).

Window gate
~~~~~~~~~~~

The registers of the window state and the pulse run change only around
pulses and claims, so each slice clocks them through a gate of its own
below the half's apply clock. Its enable, formed in cycle 4, is the OR of:

* a claim for the slice (owned or blocked), or ``claimed_q``;
* ``above_pulse``, or a non-zero ``pulse_run``;
* ``armed`` clear, ``crossing_q``, or ``loading``;
* the slice's reset or flush.

Where none holds, every register below the gate would load the value it
already holds, so the gate changes no value. The claims reach the slice
from dispatch registers at the start of cycle 4, as they reach the
integrator gate, and the reset and the flush come from the half's copies of
them, which are registered next to the half gates; the other terms are
registers of the slice. These enables, and those of the half gates, are
timed as paths into the gates' enable pins, each within one cycle.

The pulse level test is registered in cycle 3 (``above_pulse``) and not
formed in cycle 4 from the sample, so that the enable is ready early.
``PULSE_LEVEL`` is therefore read in cycle 3 of a sample where release 1.0
read it in cycle 4. A write whose new value reaches the slices at the edge
between cycles 3 and 4 of a sample is first used at the next sample, where
it was used at that one before. Both meet the interface's rule, since that
sample's processing started before the write's response.

``baseline_frozen`` notes that the sample froze the baseline (a claimed
window, or a counted run above ``PULSE_LEVEL``). The slice's baseline gate
opens in cycle 4 of a run start, for the load of ``x[0] << 6``, and in
cycle 5 of a step sample when ``baseline_frozen`` is clear and the sample
is not a run start. The half's step gate above it opens in the same
cycles.

``crossing_q`` and ``above_pulse`` must be taken at every sample. ``step_up``
stays on the test clock too, because a gate for one flop costs about as much
clock power as it saves.

At rest (no claim, the sample below ``PULSE_LEVEL`` and the channel armed)
a slice clocks 30 flops each strobe: ``captured``, ``loading``, one ring
entry, the pointer copy, ``crossing_q``, ``above_pulse`` and ``step_up``.
The baseline adds 18 at every fourth strobe.

Units
-----

============================  ===========  ======================================================
unit                          instances    function
============================  ===========  ======================================================
``evp_slice``                 64           capture, baseline, level tests, crossing, sample ring,
                                           integrator, clipped result, window state, rise test
``evp_peak_search``           1            candidate mask, 64-to-1 maximum, lowest channel on a tie
``evp_dispatch``              1            decisions, claims, engine holds, marks, counters,
                                           timestamp, settling and end-of-acquisition flush
``evp_gather``                1            per tube row, the window's five results reduced to a
                                           partial energy and column moment, then totals, for
                                           each engine in turn
``evp_engine``                N_ENGINES    two dividers, positions, flags
``evp_arbiter``               1            order, pile-up and dead-time drops, live-time counters
``evp_correction``            1            interpolation, gain, uniformity test, output word,
                                           table access from the register port
``evp_event_fifo``            1            256 x 64 FIFO between the clocks, drop counter
``evp_axis_out``              1            AXI4-Stream master registers
``evp_mbist``                 1            memory self-test of the ten macros, its registers
``evp_regs``                  1            AXI4-Lite slave, configuration, internal register bus
``evp_sram_256x48``           4            offset and gain banks
``evp_sram_256x64``           4            uniformity banks
``evp_sram_2p_256x32``        2            FIFO halves
``evp_clock_gate``            many         integrated clock gate
``evp_reset_sync``            2            reset synchronizer with test bypass
============================  ===========  ======================================================

``N_ENGINES`` is 1 to 4, and is 3. Three engines are the fewest that sustain
three events per 128 cycles. A fourth would never see a trigger lost for
want of an engine, because no fifth window fits beside four that do not
overlap, so it would leave that path of dispatch without any input that
reaches it.

One gather serves all engines. Integrations end in the order in which the
events were assigned and at least one strobe apart, and the gather takes
three cycles, so it is never asked for two windows at once. The centres of
the assigned events wait in a short queue in assignment order. Status bits and counters live in the unit that sets
them and are read over the internal register bus. Units hand off by valid and
ready.

Memories
--------

===============================  =====  ================  =================================
macro                            count  size (um)         use
===============================  =====  ================  =================================
RM_IHPSG13_1P_256x48_c2_bm_bist  4      596.5 x 118.8     offsets and gain, by node parity
RM_IHPSG13_1P_256x64_c2_bm_bist  4      784.5 x 118.8     uniformity thresholds
RM_IHPSG13_2P_256x32_c2_bm_bist  2      702.8 x 137.0     event FIFO
===============================  =====  ================  =================================

The LEFs give 0.849 mm2 in total, against about 0.66 mm2 in the Statement of
Work, and the outline is sized from the LEF. Clock to DOUT is 5.26 to
5.57 ns at the slow corner. At the worst Liberty entry a DOUT path has
6.25 - 5.57 x 1.05 - 0.19 - 0.30 = -0.09 ns, so every DOUT goes straight
into a register placed at the macro's pins, the macro clock pins are held to
0.2 ns of slew with under 10 fF on DOUT (5.33 ns, +0.16 ns), and the macro
clocks run about 0.3 ns early against the DOUT registers. The address and
data inputs have about 5 ns to spare, which pays for the early clock.
``A_DLY`` and ``B_DLY`` are tied to 1. The BIST pins are driven by the
memory self-test.

Memory self-test
----------------

The unit ``evp_mbist`` tests all ten macros at once through their own BIST
ports. Software starts it through the register port while acquisition is
stopped. It runs the March C- algorithm twice, once with a solid background
and once with a checkerboard, on every word and bit, and compares each word
read back with the expected background next to the macros' DOUT registers.
It keeps one pass/fail bit per macro and the first failure's macro, address
and lowest failing bit. The unit adds no port, clock or mode, and the test
runs in mode ``func``.

Algorithm
~~~~~~~~~

March C- has six elements. ``w0`` writes the background, ``w1`` its
complement, ``r0`` and ``r1`` read and expect them. Up and down are the
order of the addresses, 0 to 255 and 255 to 0.

=======  =========  ==========  ==========================
element  order      operations  core cycles per address
=======  =========  ==========  ==========================
M0       up         w0          2
M1       up         r0, w1      36
M2       up         r1, w0      36
M3       down       r0, w1      36
M4       down       r1, w0      36
M5       up         r0          34
=======  =========  ==========  ==========================

The first pass has the solid background (every bit 0), the second the
checkerboard. In the checkerboard, bit ``i`` of word ``a`` holds
``i[0] ^ a[0]``, so every two neighbouring bits of a word and the same bit
of every two neighbouring words differ. Both passes use the same data for
all macros, so the write data is two nets, one for the even and one for the
odd bits, and ``*_BIST_BM`` is tied to all ones. Every BIST_MEN, BIST_WEN
and BIST_REN comes from the controller and rests at 0 outside the test,
because the Liberty charges each clock edge with internal power while
BIST_WEN or BIST_REN is 1, even with BIST_MEN low.

A write takes 2 core cycles and a read 34: one to read, one to capture DOUT,
and 32 to compare the word in 16-bit fields (below). One pass takes
256 x (2 + 4 x 36 + 34) = 46,080 cycles. A whole test takes 92,163 core
cycles from the edge that takes the start to the edge at which ``BUSY``
falls: 2 to turn the BIST ports on, 92,160 for the two passes and 1 to turn
them off. That is 576.0 us at 6.25 ns.

March C- finds these faults in every cell of the array, with the two
backgrounds:

* stuck-at 0 and 1, and transition faults in both directions;
* address decoder faults: no cell or several cells for one address, and
  one cell for several addresses;
* coupling faults between any two cells of different words (inversion,
  idempotent and state), and, with the checkerboard, coupling between
  neighbouring bits of one word, which the solid pass misses since both
  bits are always written together with the same value.

It does not find:

* data retention faults, since the test has no pause;
* faults that need three or more cells in a pattern, and linked coupling
  faults that mask each other;
* coupling between two bits of one word of the same parity (bits ``i`` and
  ``i + 2`` hold equal values in both passes), for the states and
  transitions that need them to differ;
* deceptive read-destructive faults, since no address is read twice before
  it is written;
* faults of port A's read and port B's write of the FIFO macros, and of
  the two FIFO ports accessed at once;
* the functional address, data and enable inputs and their multiplexers in
  the macro, which the BIST ports bypass; the scan test covers the logic up
  to those pins.

Neighbours are taken in the address and bit order. The kit's datasheet
describes a scramble of addresses to rows and columns for other sizes of
macro, which does not fit these, so the test claims nothing about physical
neighbours beyond what March C- finds for any two cells of different words.

Compare
~~~~~~~

Every read captures DOUT in the macro's existing DOUT registers, which then
hold it while the controller compares it field by field. The table banks go
through the field multiplexer that register reads of the tables already use,
and the FIFO's head register through a 16-bit multiplexer beside it. One
16-bit comparator, with its priority encoder, serves all fields. A field
holds an even number of bits from an even bit of its word, so its expected
value is eight copies of one pair of bits.

=======  ============================================  ===================
field    bits compared                                 macro
=======  ============================================  ===================
3b + f   linearity bank ``b`` (0 to 3), bits           ``b``
         ``16f+15:16f`` (``f`` 0 to 2)
12 + 4b  uniformity bank ``b``, bits ``16f+15:16f``    ``4 + b``
+ f      (``f`` 0 to 3)
28, 29   FIFO word bits 15:0, 31:16                    8 (``u_fifo_low``)
30, 31   FIFO word bits 47:32, 63:48                   9 (``u_fifo_high``)
=======  ============================================  ===================

Field ``k`` is compared in the cycle ``k + 2`` after the read, so the
fields of one bank come one after the other, bank by bank.

A field that differs sets its macro's bit in ``MBIST_FAILS``. The first
failing field of the whole test, in the order of passes, elements,
addresses and then fields, gives ``MBIST_FIRST``: the macro, the address
and the lowest failing bit of that macro's word (``16 x`` field within the
macro ``+`` lowest failing bit of the field).

Comparing 16 bits at a time, rather than all 512 at once, is what keeps the
unit small (see Size below). A read that compared every bit at once would
take 3 cycles, so the test is about seven times longer than such a design
would make it, which a production test does not notice.

Clocks and the FIFO's two ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller runs on the core clock behind a gate of its own. Each
``*_BIST_CLK`` pin is on the same net as its functional clock pin, after the
same gate, because the Liberty times DOUT only from the functional clock pin
and ``*_BIST_EN`` has no timing check. The tree builder takes every clock
pin of a macro as a sink of its own, so the BIST clock pins get the same
early latency as their functional pins (0.3 ns for the read ports, 0.15 ns
for the FIFO's write port), and a check after the tree fails if a BIST clock
pin and its functional pin are on different nets. The enable of that gate and of the
root gate above it includes the test's operations, and the DOUT register
gates include the test's captures. The table banks are written and read on
the core clock, at the edge that ends the cycle of the operation. While the
test runs, the correction branch, the FIFO's write side and the fabric
branch of its read side stay open, as does the controller's own gate; in
function the controller takes the clock only around its register accesses
and during a core reset.

The FIFO macros are tested through the ports that the function uses: port A
writes on the core clock, port B reads on the fabric clock, with
``B_BIST_CLK`` on ``B_CLK``'s net. Port A's read and port B's write are
unused in the function and untested, and ``A_BIST_REN`` and ``B_BIST_WEN``
are tied to 0. The controller does not know which core edge is a fabric
edge. It holds ``B_BIST_MEN`` and the enable of port B's clock gate high for
two core cycles, and of two consecutive core edges exactly one is a fabric
edge, so port B reads once, at the first or the second edge. The head
register's gate is then enabled for the next two core cycles, which take the
one fabric edge after the read. Port A writes at the edge that ends a write's
first cycle, and the second cycle of a write is idle. A read and a write of
one address therefore never meet at one edge: the write of ``M1`` to ``M4``
follows its read by more than 30 cycles, and the read that follows a write
(the next address, or ``M5`` after ``M4``) starts two cycles after the write
edge, so it reads 12.5 ns after the write at the earliest.

Every path between the controller and the FIFO's fabric side is an ordinary
single-cycle path between the two clocks (6.25 ns), including ``B_BIST_*``,
whose value is held two core cycles. No multicycle path is set.

``*_BIST_EN`` is one net from one register. With ``S`` the edge that takes
the start, it rises at edge ``S+1``, the first write is at edge ``S+3``,
the controller's state stops at ``S+92,162`` and ``*_BIST_EN`` and
``BUSY`` fall at ``S+92,163``, 33 cycles after the last read. Each macro
port therefore has MEN and BIST_MEN low at its own clock edges just before
and just after ``*_BIST_EN`` changes. At a core reset the operations stop at
the first edge at which the internal reset is high, and ``*_BIST_EN``
falls one edge after the last cycle in which a BIST_MEN was 1 (port B's
is 1 in both cycles of its window), at the second or third edge. Port B may read at that first edge, and its next edge is then
two core edges later, after ``*_BIST_EN`` has fallen. The testbench asserts
the rule for each port at its own clock.

Placement
~~~~~~~~~

The controller is fenced into a strip of eight rows under the FIFO pair,
between the two memory columns. Its address, data and enable nets run from
there west and east along the columns' channels to the table banks, and
north to the FIFO pair, whose head register and field multiplexer sit
beside it. The correction pipeline's fence, which holds the table field
multiplexer, lies south of the strip. The strip holds 500 of its 502 cells in release 1.4's first
layout; repair moved the other two.

Scan
~~~~

While ``scan_en`` or ``test_mode`` is 1, every MEN and BIST_MEN is forced
low after its register, inside the memory wrappers, so no macro is written
or read in scan test, in shift or at a capture. Without that, a shift that leaves MEN and WEN at 1 writes the
addressed word, and with ``*_BIST_EN`` in a chain, the macros' clock
multiplexers switch as well. The controller's registers are in the chains
like any other.

Starting, stopping and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start is refused with SLVERR while the test runs, until the core has
seen ``ACQ_ENABLE`` clear for 7 cycles, or while an event is in flight: an
engine busy, an event in the arbiter or the correction pipeline, a word in
the FIFO or on the stream. The 7 cycles cover a trigger whose crossing
still saw ``ACQ_ENABLE`` set, since it holds an engine once it is decided,
at most 8 cycles after its strobe. The register port itself takes 9 to 10
core cycles from the core's view of a cleared ``ACQ_ENABLE`` to the next
start, so the count only keeps the rule should that path change. The core takes register requests one at
a time, and answers each before it takes the next, so a table access has
ended before a start is seen, and a start is running before its answer.
While the test runs, the core treats ``ACQ_ENABLE`` as 0, and table
accesses from the register port complete with SLVERR and have no effect. A
start is judged, and a table access refused, by ``BUSY`` in the cycle in
which the request reaches the unit. The interface specification gives every
outcome.

A core reset stops the test. Its results and ``BUSY`` and ``DONE`` are
cleared, ``*_BIST_EN`` falls at the second or third edge at which the
internal reset is high (below), and the memories hold whatever the test had
written. A fabric reset does not touch the test: the FIFO's pointers are
reset, which leaves the FIFO empty, the head register's data takes no
reset, and the gates of port B and of the head register stay open on the
test's operations, so its reads, captures and compares go on. After a test
that has started, whether it ended or was stopped, the contents of the
tables and of the FIFO are undefined. The FIFO is empty and its words are
always written before they are read, but the tables must be loaded again
before the next acquisition.

Size
~~~~

The outline allows 62 % of the core for cells and memories at the start,
1,773,627 um2 of cells, and release 1.3 takes 1,766,502 um2 (spares apart),
so 7,125 um2 was left. The first estimate gave the controller 6,750 um2
and the fix of design review A13 about 230, which the review showed to be
too low (B4): release 1.3.1's synthesis of the fix alone came out
3,655 um2 larger, most of it the spread of synthesis between two RTLs. The
figures below are measured, on the netlist after synthesis and then at the
floorplan's start (the scan swap, the shared tie cells and the removal of
synthesis's buffers).

=====================================================  ============  ==========
synthesis of release 1.4's RTL                         controller    start
                                                       (um2)
=====================================================  ============  ==========
release 1.3's settings (area, effort high, four        7,026         62.03 %
tries), a first RTL of 63 registers
effort high, eight tries, the same RTL                 --            62.01 %
effort high, eight tries, the RTL as built (65         7,494         62.14 %
registers)
effort max, four tries, the RTL as built               7,431         61.93 %
=====================================================  ============  ==========

The controller holds 65 registers: 23 for the sequence (pass, element,
operation, step, address, the turn-on and turn-off of ``*_BIST_EN``), 5 that
drive the macros, 3 that count the cycles since ``ACQ_ENABLE`` was cleared,
30 for the results and 4 for its register answers. The rest is the
sequencer's logic, the comparator with its priority encoder, and the
register read multiplexer. The FIFO's field multiplexer, the select of the
table fields, the held enables in the wrappers and the gate enables add
about 1,000 um2 in the units that hold them.

The spread of synthesis between two RTLs, some 2 % of a unit and several
thousand um2 in all, is larger than the room left, so the figure at
release 1.3's settings could not be relied on. The recovery is synthesis's
longest search (effort max, about nine minutes in place of two), which
takes 8,899 um2 off the same RTL at the start and leaves 3,079 um2 under
62 %. The tie cells that the BIST pins no longer need are in these figures.
Any later change of the RTL draws the netlist anew and must be measured
again at the floorplan.

Size and outline
----------------

The RTL was first frozen once the whole sign-off had run on a routed layout
of it, and frozen again after the front end was changed for partial-load
power (the README names the commit). Later RTL changes need a reason from a
report, a review or a failing test; release 1.4's came from the memory
self-test's requirements, design review A13, the two faults of blocks
over claimed tubes and of the register port's deciding edge, and the
power report's partial-load bound against release 1.2. The figures
below come from the synthesis of the release 1.4 candidate (run record
034), which maps every register to the flop without ``Q_N`` and is set
for area at synthesis's longest search (effort max, sixteen tries).
Release 1.2's synthesis (run record 021) is beside it.

=====================  ========  ============  =======  ============  ============
unit                   places    logic cells   flops    area (um2)    1.2 (um2)
=====================  ========  ============  =======  ============  ============
``evp_slice``          64        69,376        8,256    986,988       991,270
``evp_correction``     1         10,232        1,545    166,250       166,034
``evp_gather``         1         10,461        657      135,230       134,761
``evp_peak_search``    1         6,264         403      72,582        73,394
``evp_engine``         3         4,705         663      73,713        73,443
``evp_dispatch``       1         2,416         534      45,006        44,490
``evp_arbiter``        1         1,446         351      28,723        28,712
``evp_regs``           1         944           264      19,331        18,995
``evp_event_fifo``     1         557           159      12,315        11,937
``evp_mbist``          1         522           65       7,454         --
``evp_axis_out``       1         200           65       4,587         4,607
top level              1         1,000         682      51,122        50,625
total                            108,123       13,644   1,603,301     1,598,269
=====================  ========  ============  =======  ============  ============

Logic cells leave out buffers and tie cells. The Statement of Work
estimates about 106,000 cells. ``N_ENGINES`` stays at 3, the fewest
engines that sustain the required throughput. With four engines no trigger
could ever be lost for want of an engine (see Units), so that path of
dispatch would be left without an input that reaches it. The slices grew by
11,600 cells with the front end's change: the level sums, the restored
value of a crossing channel and the start of the integral against the
window's baseline. They grew by 7,700 more with the sample ring, whose
read multiplexers replace the fixed copies of the samples, and the peak
search by 340 with the gates of its rows.

The slices were then made smaller by 1,593 um2 each (101,943 um2 in all,
9.3 % of the slices, in the release's synthesis) to win back area inside
the frozen outline. The three
changes are meant to leave every value at the ports as it was. The bench's
locked cases give the same words and counters at the ports as before; no
proof of sequential equivalence between the two RTLs was run, since the
pointer copy and the shift field changed their encoding. Each
figure below is the slice row of the release's synthesis (set for area,
four tries) before and after the change, with the changes made in this
order (run record 022):

====================================================  ===============  ===============
change                                                per slice (um2)  64 slices (um2)
====================================================  ===============  ===============
``BASELINE_SHIFT`` in 3 bits, one shifter stage less  -463             -29,623
start of the integral through the integral's adder    -1,232           -78,876
one ring read for the baseline step and the catch-up  +102             +6,556
====================================================  ===============  ===============

The shared ring read saves nothing that synthesis can resolve. Its figure
lies within the spread between the tries of one RTL (0.2 to 1.6 % of a
slice by synthesis's own rating), and made alone on the slices before the
changes it gives -45 um2.

The 3-bit shift field also takes 10 flops out of the register block and the
configuration copies. The separate start adder followed the captured sample
at every strobe in every slice, so its removal also quiets the slices at
rest. Two other changes were tried and left out. One restored value
``x - B`` in place of the three level sums made the slice 58 um2 larger, and
it would change at every sample and cross zero at the pedestal, where the
sums change only with ``B``. An engine number in place of the one-hot
``owner_q`` saved a flop but made the slice 49 um2 larger with its decoding.

Release 1.3 keeps release 1.2's RTL and synthesis and adds 1,780 spare
cells (20,185 um2) after the clock tree. Release 1.3.1's fix (``half_rerun_second``,
two flops and their logic, design review A13) synthesizes with the
release's settings to 1,601,924 um2 and 113,653 cells against 1,598,269 um2
and 113,281 (run record 024). The top level, where the fix lies, takes
50,857 um2 against 50,625, and most of the rest is the spread of synthesis
between two RTLs: the slices, whose RTL is the same, move by 2,784 um2. In
the layout the fix takes 22 spares and adds no cell.

The outline was sized at the first freeze: after the flops were swapped for
scan flops the cells took 1,772,596 um2, and with the memories' 848,655 um2
at 62 % utilization the outline is 2545.92 x 1697.22 um (core 2525.76 x
1674.54 um), a 3:2 rectangle. The outline holds since. The netlist of
release 1.0 took 1,857,120 um2 after the scan swap and started at 64 % of
the same core. The netlist of release 1.1 took 2,013,650 um2 after the scan swap, started
at 68 % and placed at 70.3 %, over the project's window of 70 % after
placement. Release 1.2 brings it back into the outline as planned (run
records 019 and 020): the scan swap takes the twin without ``Q_N``
(63.50 um2 against 68.95), the tied reset pins share a tie cell by eight in
place of one each, synthesis is set for area, and the slices are smaller.
After the scan swap its cells take 1,766,502 um2, so it starts at 61.83 %
of the core, and it places at 66.4 %. The clock tree, timing repair and the
ECO bring the routed layout to 2,119,568 um2 of cells, 70.1 % of the core.
The release 1.4 candidate's netlist, with the memory self-test, the fix of
A13, the claims held through a block and the slices' baseline gate opened
at step samples only, takes 1,771,655 um2 after the scan swap and starts at
61.95 % of the same core; it places at 66.9 % with the spares and routes at
70.5 % with the memories (2,133,459 um2 of cells, run record 034). The project's floorplan check fails a start above 62 % and
a placement above 70 %.
