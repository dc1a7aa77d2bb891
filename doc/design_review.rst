Design review
=============

The plan was reviewed before design work started, by reading it against the
requirements and working concrete cases through it. A second reading of the
plan found six more cases. Every case of both readings held for the plan as it was, and
the specification now carries the fix. The last column names the bench run
or the layout run that shows the fix holds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A single pulse above the trigger level for two samples wins at two
       consecutive strobes, overlaps its own window at the second and marks
       the first event as pile-up, so every event is dropped.
     - serious
     - Triggers are armed crossings with a re-arm level, and the candidates
       of a strobe are masked by every claim made up to the previous
       decision.
     - bench: one ten-sample pulse at every centre gives one word and no
       pile-up
   * - R2
     - A pulse next to an active window is counted as pile-up at every strobe
       it stays high, and with all engines busy it is dispatched late with a
       truncated integration.
     - serious
     - A crossing is seen once. A pile-up or lost trigger blocks its window
       for 32 samples.
     - bench: an overlapping pulse of many strobes counts one pile-up; a
       pulse with all engines busy counts one loss and gives no word
   * - R3
     - A second gamma on the peak tube at sample 12, or on the ring at sample
       29, crosses no threshold outside the window and passes unflagged.
     - serious
     - Each owned slice marks the event when its sample rises by more than
       ``PILEUP_STEP`` between samples n+3 and n+31.
     - bench: both pulses are dropped and counted
   * - R4
     - A fabric reset disables acquisition and closes the root gate, so table
       writes hang; disabling acquisition freezes events in flight.
     - serious
     - The root gate opens on the acquisition enable, events in flight or a
       pending register access. The correction branch opens on register
       traffic or events.
     - bench: table load and read-back with acquisition disabled; three
       events in flight at the disable are all delivered
   * - R5
     - After a core reset the baseline is 0, the restored sample equals the
       pedestal, the average freezes for good and every strobe triggers.
     - serious
     - The baseline loads from the first sample of a run, candidates wait
       for ``SETTLE_SAMPLES``, and a freeze on the pulse level ends after 64
       samples.
     - bench: pedestal 200 from reset, then correct events, and recovery
       from a pedestal step
   * - R6
     - Per-slice gates on a registered strobe capture a cycle late and push
       the decision to cycle 9.
     - serious
     - Capture registers are gated on ``adc_strobe`` from the pin.
     - RTL assertion: decision within 8 cycles; placed timing of
       ``adc_strobe`` to the gate enables
   * - R7
     - A 450 um south band holds slices, row gather and the peak tree at
       over 100% after scan.
     - serious
     - Bands of about 730, 270 and 720 um, set again from the first
       synthesis after scan.
     - first placement: utilization per band
   * - R8
     - The SRAM read path at the worst Liberty entry misses by 0.09 ns.
     - serious
     - DOUT registers at the pins, 0.2 ns clock-pin slew, under 10 fF on
       DOUT, macro clocks 0.3 ns early.
     - placed and routed timing of every DOUT path at the slow corner
   * - R9
     - The per-strobe front end runs the same at full and partial load, so
       partial load may reach 80% of full load.
     - serious
     - Two-level gating, one history entry per strobe, integrators and the
       peak tree gated on use; the ratio is measured at the first placement.
     - power at three loads on the placed and on the routed netlist
   * - R10
     - A core reset during a staged table write leaves the bus without a
       response, and an asynchronous clear near the write edge writes a
       random word.
     - serious
     - An outstanding core access completes with SLVERR at a core reset. All
       internal resets are synchronous.
     - bench: core reset in each cycle of a table write
   * - R11
     - Weights from 5-bit fractions are 0 at f = 0 or sum to 961.
     - minor
     - 6-bit factors, 11-bit weights summing to 1024.
     - model self-test and bench at f = 0, g = 0 and f = g = 31
   * - R12
     - The threshold was subtracted in the slice and again in the engine.
     - minor
     - Subtracted once, in the slice's result register.
     - bench against the model
   * - R13
     - Seed 0 locks the LFSR at 0, so threshold 0 accepts every event.
     - minor
     - Non-zero reset seed; a written 0 loads 1.
     - bench: seed 0 and threshold 0 give no events
   * - R14
     - A corrected x of 1020 + 10 wraps to 6 and reads the far column.
     - minor
     - The corrected position is clamped before the index is taken.
     - bench: an event near the edge with a large offset
   * - R15
     - Dead time after a core reset compares against an event at timestamp
       0, and the 24-bit compare aliases after a wrap.
     - minor
     - The last passed event is forgotten at reset, and the elapsed time
       saturates.
     - bench: first event after reset passes
   * - R16
     - ``m_axis_tready`` has no input budget.
     - minor
     - Taken as 3.1 ns outside, stated as an assumption.
     - sign-off's early run: no unconstrained input
   * - R17
     - With the FIFOs off centre the stream slot was 154 um wide.
     - minor
     - FIFOs centred between the SRAM columns.
     - the project's floorplan check of pin sides and keep-outs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The candidates of the strobe after a decision were qualified before
       that decision was visible, so the event's own neighbour could win the
       maximum and be discarded, and a separate pulse elsewhere lost its only
       crossing.
     - serious
     - The candidate mask is applied after the previous decision is visible
       (cycle 4 of the next strobe), before the maximum. No winner is ever
       discarded after the maximum.
     - bench: A at (1,1), then (1,2) and B at (6,6) one strobe later; B is
       assigned
   * - S2
     - A pulse that lost the maximum on its own strobe was neither counted
       nor blocked, so its light could enter the winner's integral or start a
       late event.
     - serious
     - Losers outside the winner's window block their windows, count one
       loss for the strobe and mark every event whose window they overlap.
     - bench: (3,3) and (3,6) on one strobe; (3,3) and (7,7) on one strobe
   * - S3
     - Asynchronous assertion of a reset could clear an SRAM data register
       or reach the address registers at different times just before an
       edge, writing a wrong word.
     - serious
     - Both resets assert and release through their synchronizers, every
       register takes its reset synchronously, and the clock gates stay open
       while a reset is asserted.
     - bench: core reset in each cycle of a table write
   * - S4
     - Parking the ADCs during an integration left the event waiting for
       samples through standby and finishing in the next run with mixed
       data, and kept the root gate open.
     - serious
     - With acquisition disabled and no strobe for 16 cycles, events still
       integrating are discarded, windows cleared and engines freed.
     - bench: park during an integration, re-enable, no mixed word; idle
       power run
   * - S5
     - Time in consecutive windows ended the 64-sample freeze, so the
       baseline followed a third pulse on a busy tube.
     - serious
     - Only consecutive samples above ``PULSE_LEVEL`` count towards the
       limit; time in a window never ends a freeze.
     - bench: three pulses in 55 samples on one tube
   * - S6
     - It was open whether a trigger overlapping a blocked window is
       pile-up, so dispatch, model and counters could differ.
     - minor
     - Overlap with any claimed window, owned or blocked, is pile-up.
     - bench: a trigger overlapping a blocked window

Changes after the first synthesis
---------------------------------

Changes to the architecture after the review get the same treatment: the
case that forced them, and the run that shows they hold.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - case
     - severity
     - change
     - test or run
   * - A1
     - The plan gave each engine its own gather. The first synthesis put the
       three gathers at 34,400 cells, and their row sums crossed the band
       three times.
     - minor
     - One gather serves all engines in assignment order. Integrations end
       at least one strobe apart and the gather takes three cycles, so it is
       never asked for two windows at once.
     - bench: every run against the model; the gather's assertion that no
       two integrations end together

Front end for partial-load power
--------------------------------

The front end was changed to bring partial-load power down (record 011):
raw samples in the slices with the tests referred to the baseline, the
integral against the window's baseline, the slices' clocks shared per half
of the array, and a baseline that steps at every fourth sample. Each change
of the specification was read by a reviewer who had no part in it and got
only the requirements and the changed specification. The first reading
covered the raw samples and the row gates (P1 to P3), the second the
baseline's step, the half gates and the text as amended (P4 to P8).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A run start inside an owned window reloads the baseline, which the
       text called frozen, so the integral could be read three ways
       (42,000, clipped to 0, or 2,000 in the worked case), and a step at
       the restart strobe could mark pile-up or not.
     - serious
     - The window's ``B`` is the baseline after the update at ``n`` and is
       kept through any load. The rise test is stated on raw samples and
       is 0 at a run's first sample.
     - bench: baseline run, run start inside a window
   * - P2
     - At strobe 0 the tests run before the baseline is loaded, so raw
       samples compared with a cleared or stale baseline could leave the
       channel unarmed and lose a trigger at ``n = 1``.
     - serious
     - At strobe 0 the tests take ``r[0] = 0``: no crossing, armed when
       ``REARM_LEVEL`` is above 0, not above ``PULSE_LEVEL``.
     - bench: baseline run, strobe 0 after a core reset and after a parked
       pedestal change
   * - P3
     - The text said the new integral differs from the sum of restored
       samples by a few counts; it can differ by hundreds where a tube
       follows a pedestal step.
     - minor
     - The exact difference is stated.
     - bench: baseline run, step inside ``n-2`` to ``n``
   * - P4
     - Time in a window was said never to end a freeze, but the run above
       ``PULSE_LEVEL`` counts window samples, so two readings give
       different baselines after 64 samples above the level.
     - serious
     - The run counts every sample, in a window or not; the text says
       when the baseline then follows.
     - bench: baseline run, 76 samples above the level across two windows
   * - P5
     - With ``BASELINE_SHIFT`` of 7 or more, a rise of the pedestal under
       ``2^k / 64`` counts rounds to no step for good (511 counts at
       ``k = 15``).
     - serious
     - The register stores at most 6.
     - bench: table run reads back 6 for writes of 7 and 15; review run,
       500-count step at ``k = 6``
   * - P6
     - Across a run start inside a window the stated difference of the
       integral and the reading of samples before a run were ambiguous.
     - minor
     - Samples before the trigger's own run read as its ``x[0]``; the
       difference holds without a run start from ``n-1`` to ``n+29``.
     - bench: baseline run, run start inside a window
   * - P7
     - It was open whether a fabric reset alone reaches the core's
       configuration copies, whose clocks run only around register
       traffic.
     - minor
     - The copies are clocked during either reset and take the reset
       values as a write would.
     - bench: baseline run, fabric reset in mid-window
   * - P8
     - The throughput section said three windows fit only with centres in
       rows and columns 0 to 2 and 5 to 7; (0,3), (5,0) and (5,5) also fit.
     - minor
     - Corrected: centres five or more apart in row or column, four at
       most.
     - none needed (text)

Sample ring and window gate
---------------------------

The slices' four copies of each sample were replaced by a ring of four
entries, and their window state and pulse run were put behind a gate of
their own (run records 015 and 017). The changed specification was read by
a reviewer who had no part in the change and got only the requirements and
the specification, and who worked each case cycle by cycle. Seven findings
came back. Q1 was a fault of release 1.0 as well, which the ring as first
written kept.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - Q1
     - A run start one strobe after a trigger wrote ``x[0]`` of the new
       run over the trigger's own ``x[n]`` before the integrator read it,
       so the window's sum took ``x[n+1]`` in place of ``x[n]``.
     - serious
     - The ring writes only each strobe's own sample. The rise test at a
       run start is held at 0, and a trigger at ``x[1]`` adds the entry of
       ``x[0]`` twice, which is how samples before a run read as ``x[0]``.
     - bench: ring case, words 14 and 16 (run start at ``n+1`` after a
       21-cycle gap and after a park); release 1.0 fails both; words 8, 9
       and 12 (triggers at ``x[1]``)
   * - Q2
     - A strobe gap right after a trigger: the text said that claims reach
       the slice in cycle 4, which holds only at the fastest strobe rate.
     - serious if built otherwise
     - The text states that the claim arrives in cycle 4 of the strobe
       after the trigger however long the gap, since the half's claim
       clock follows its strobe timing and the dispatch holds its claims
       until the next decision.
     - bench: ring case, words 14 to 16 (gaps of 21 and 148 cycles after
       the trigger)
   * - Q3
     - ``PULSE_LEVEL`` is read in cycle 3, a cycle earlier than in
       release 1.0, which the text said changed nothing at the ports.
     - minor
     - The text names the change and shows it within the interface's rule
       for a configuration write and a strobe.
     - none: the interface leaves that sample free
   * - Q4
     - The half's ring pointer drove the selects of about 770 multiplexer
       inputs across the half, in series with the baseline's step and the
       rise test.
     - serious (timing)
     - Each slice keeps a copy of the pointer under a gate of the half.
     - layout runs of record 017: the baseline's logic fell from 36,825 to
       29,869 cells after repair, 3.15 to 2.63 mW at partial load; setup
       met after the ECO
   * - Q5
     - The text gave the slice's baseline gate no term for the run start's
       load in cycle 4.
     - minor
     - Text completed (load in cycle 4 of a run start, step in cycle 5).
     - bench: baseline run (loads at run starts)
   * - Q6
     - The text said every term of the window gate's enable but the claims
       is a register of the slice; the reset and the flush come from the
       half.
     - minor
     - Text corrected; the enables are timed as paths into the gates.
     - routed timing of record 017: no failing path into a gate enable
   * - Q7
     - Stale entries after a run start, the cycle by which the peak search
       takes its inputs, the flop count, the number of read multiplexers
       and the strobe spacing were left unstated.
     - minor
     - Stated in the section on the channel slice.
     - bench: ring case, words 0 to 7 (peak search at the fastest rate)

Area of the slices
------------------

Three changes made the slices smaller for release 1.2 (run records 019 and
020): the baseline shift carried in 3 bits, the start of the integral made
through the integral's own adder, and one ring read shared by the baseline
step and the catch-up, with each slice's pointer copy holding the pointer
less one. A reviewer who had no part in the change got only the
requirements, the changed specification and its differences, and worked
the change cycle by cycle at limits, under errors and mode changes and
against the budgets. Thirteen findings came back. None found a fault of the
function; the serious one asked whether the claim path still meets the
clock. A6 and A13 were left open at first and were later worked through
cycle by cycle against the specification, each with a directed case. A13
found a fault of release 1.2, which the change did not cause.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - The claim now selects the integral adder's first operand and its
       carry-in, so the whole 18-bit carry chain lies behind the claim that
       crosses the array.
     - serious if it fails
     - None needed.
     - routed timing of record 020, attempt 3: worst setup +0.138 ns in
       mode ``func`` at the slow corner, every claim path included; the
       whole sign-off of record 021
   * - A2
     - The text said "the complement of ``{B, 5'b0}``" without its width:
       sign-extended, it would be wrong for ``B`` of 2048 and more.
     - minor
     - The text gives the operand bit by bit (``{1'b1, ~B, 5'b11111}``),
       the sample extended with zeros, and the carry-in in every cycle.
     - extra bench, case ``extremes`` (pedestal 3000, both extremes of the
       integral); it fails with the operand sign-extended, as does the
       locked baseline run
   * - A3
     - A clamp that cut ``BASELINE_SHIFT`` to 3 bits before comparing would
       store 0 to 5 for writes of 8 to 13.
     - minor
     - The register block compares the whole written field and then
       stores 3 bits.
     - extra bench, case ``shift`` (read back after every write of 0 to
       15, 0x10 and 0x1B, events after a write of 8); it fails with the
       field cut before the clamp, where every locked run passes
   * - A4
     - The argument that the baseline step and the catch-up never share a
       read left out the strobe spacing of four cycles.
     - none
     - Text completed. The assertion ``shared_read`` in the slice checks at
       every step clock that the baseline gate is not enabled during a
       catch-up.
     - the locked bench with the assertion; with ``~baseline_frozen``
       dropped from the gate's enable it fires in eight of the twelve runs.
       Extra bench, case ``catchup`` (claims at step samples in all four
       ring phases, ``k`` = 0)
   * - A5
     - The text still said the integrator stores ``p`` as ``start_entry``,
       though the slice now holds ``p - 1``.
     - minor
     - Text: ``start_entry`` is ``ring_newest + 1``.
     - extra bench, case ``catchup`` (four ring phases, a trigger at
       ``x[1]``), case ``ring``
   * - A6
     - Whether a blocked claim can start an owned tube's integral was left
       open by the text.
     - minor
     - Text: only an owned claim starts the integral, as the RTL does. A
       blocked claim reaches the window state alone. The owned tubes under
       a blocked window keep their engine and integrate to ``n+29``, and
       are blocked after their window to the block's ``n+32``. The event
       is dropped as pile-up, and the owned centre takes an engine again
       at the first sample after the block.
     - extra bench, cases ``blocked`` (blocks decided at ``n`` to
       ``n+30``), ``tail`` and ``tail_losers``, with checks of the claims
       and the integral bound into every slice and into the dispatch. In
       ``make review-bench-fails`` the checks fail with a blocked claim
       that starts the integral, which no word shows, and ``tail`` fails
       with a dispatch that leaves claimed tubes out of a block and with a
       slice that frees an owned tube at the end of its window.
   * - A7
     - The adder's operands after the last add and the carry-in outside
       the claim were not stated.
     - minor
     - Text: the adder follows the captured sample while the tube stays
       owned, with the integrator's gate closed, and the carry-in is 1
       only at a claim and at the subtraction.
     - locked bench: every word reads the result held until it is taken
   * - A8
     - The text claimed every value at the ports unchanged cycle by cycle,
       which no proof showed.
     - minor
     - Text: the locked cases give the same words and counters; no proof
       of sequential equivalence between the two RTLs was run.
     - locked bench, all twelve runs
   * - A9
     - The start adder's saving (1,337 um2 a slice) looked large for one
       subtractor, and untouched units moved.
     - minor
     - None: synthesis's figures, which move by some 2 % with the order
       of gates.
     - record 020: the layout starts at 61.83 % of the core
   * - A10
     - The removed adder followed the sample at every strobe, so the
       ratio of partial to full load could move either way.
     - minor
     - None needed.
     - sign-off's power at three loads, record 020: 68.1 % partial, 2.8 %
       idle; record 021
   * - A11
     - Decision latency and the end of integration to the FIFO write.
     - none
     - The change moves neither: decision in cycle 7, 24 of 30 cycles.
     - locked bench, latency bound on each word
   * - A12
     - Reset, flush, scan, a run stopped and restarted, configuration
       writes during a run.
     - none
     - A core reset opens every gate and resets both pointers together;
       a flush needs 16 cycles without a strobe, longer than a catch-up.
     - locked bench, resets and baseline runs; gate bench, ``run_start``
   * - A13
     - Outside the change: a trigger at ``x[1]`` with a run start at the
       next strobe, and a flush while a claim is still pending.
     - serious
     - Worked through. The claim of a trigger at ``x[1]`` arrives at the
       new run's strobe 0, where the half's count of samples since the run
       start is 0, so the slice adds the ring entry written before the
       trigger's own ``x[0]`` in place of ``x[0]``. Fixed in release 1.3.1
       by a metal-only ECO of release 1.3 (run record 024); the frozen RTL
       keeps the fault, so that make rebuilds release 1.3. A flush clears
       the waiting claims with the engines, and the waiting event is
       discarded uncounted, as the text states.
     - extra bench, case ``pending``, which passes. Case ``rerun`` in
       ``make review-bench``, on the pending list, fails at the four
       triggers at ``x[1]`` with the next run at ``n+1`` (energy 25,258 in
       place of 5,555 in the first) and passes the triggers at ``x[2]``,
       and at ``x[1]`` with the next run at ``n+2``. On the RTL of release
       1.3.1 it passes, as the extra bench of the change's sign-off.

Memory self-test
----------------

Release 1.4 adds the memory self-test (specification, Memory self-test) and
takes the fix of A13 into the RTL. The requirements of the change had
already been read once against the kit's views, and five faults of their
first draft were fixed before the specification was written (M1 to M5).
Two reviewers who had no part in the design then got only the requirements
and the changed specification. One worked the function, the registers, the
resets and the algorithm cycle by cycle, the other the clocks, timing, scan
and the budgets, each recomputing the figures from the kit's views. All
findings were worked into the specification and the RTL before the tests
were written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A BIST clock on a branch of its own launches DOUT untimed, since the
       Liberty times DOUT only from the functional clock pin.
     - serious
     - Every ``*_BIST_CLK`` is on its functional pin's net, after the same
       gate.
     - the tree's check that both pins share a net (B15); sign-off timing
   * - M2
     - Port B of the FIFO macros on the core clock switches B's clock
       multiplexer on an extra edge and reads without a timing arc.
     - serious
     - Port B is tested on the fabric clock, in a window of two core
       cycles that holds exactly one fabric edge.
     - self-test bench, whole test and FIFO faults
   * - M3
     - 64 failing bits stored, a macro mask and new DOUT registers on the
       FIFO's port A need about 11,500 um2 of flops, twice the room under
       62 %.
     - serious
     - One 16-bit comparator on the existing DOUT registers, one fail bit
       per macro and the first failure only.
     - floorplan check, start
   * - M4
     - A frozen check from release 1.3's full DEF has no start in a clean
       checkout.
     - serious
     - A committed start reduced to die, rows, pins and the placed
       memories, written by a script from release 1.3's rebuild, which
       checks its checksum.
     - sign-off's frozen check; ``make outline-start-fails``
   * - M5
     - A scan shift that leaves MEN and WEN at 1 writes the addressed word.
     - serious
     - Every MEN and BIST_MEN is held low in scan test.
     - self-test bench, shift with random chains
   * - B1
     - ACQ_ENABLE cleared and a start sent at once: a crossing that saw
       ACQ_ENABLE set in cycle 3 is decided in cycle 7, after the start is
       taken, and its event runs into the test.
     - serious
     - A start waits until the core has seen ACQ_ENABLE clear for 7 cycles.
     - self-test bench, run ``acq_clear``: a start against a crossing in
       flight is refused with the event counted. The register port's own
       path (9 to 10 cycles) keeps every start outside the 7 cycles, so the
       count itself is not reached at the ports
   * - B2
     - A table read and a start accepted in one fabric cycle.
     - none
     - None needed: the core takes register requests one at a time and
       answers each before the next, so the read's MEN is over before the
       start. Text and a row of the interface added.
     - self-test bench, start beside a table read
   * - B3
     - A core reset while port B's read window is open: port B reads at the
       first reset edge and ``*_BIST_EN`` fell before port B's next edge.
     - serious
     - ``*_BIST_EN`` falls one edge after the last cycle that held an
       operation; the bench checks each port at its own clock.
     - self-test bench, resets in every cycle of a read
   * - B4
     - Area: A13 and the controller as estimated start at 62.06 %, since the
       fix of A13 synthesized 3,655 um2 larger in release 1.3.1 and the
       controller needs more logic than the estimate.
     - serious
     - Sized from synthesis of the RTL; the recovery that pays for it is
       measured (specification, Size).
     - floorplan check, start
   * - B5
     - The software steps cannot end after a core reset stops the test, and
       a start refused for an event on its way out is not retried.
     - minor
     - Poll BUSY, read DONE, retry a refused start.
     - self-test bench, whole test by the steps
   * - B6
     - The order of the table fields was ambiguous, so the first failure of
       two banks at one address was undefined.
     - minor
     - Fields are numbered bank by bank.
     - self-test bench, two banks failing at one address
   * - B7
     - A fabric reset in mid-test gives false FIFO failures if the head
       register takes the fabric reset.
     - minor
     - Stated that its data takes no reset and its gate stays open on the
       test's captures.
     - self-test bench, fabric reset in mid-test
   * - B8
     - No outcome for a start met by either reset, a start with ``wstrb[0]``
       low, or the order of a start's answer and a read of BUSY.
     - minor
     - Rows and SLVERR causes added.
     - self-test bench, resets and starts
   * - B9
     - TIMESTAMP counts during the test; the run start, the reset table and
       the clock gating did not name the test.
     - minor
     - Text corrected.
     - self-test bench, events after a test and a reload
   * - B10
     - The edges of ``*_BIST_EN`` and BUSY were not pinned down, and as
       first written the first write came right after ``*_BIST_EN`` rose.
     - minor
     - ``*_BIST_EN`` rises at ``S+1``, the first write is at ``S+3``, both
       fall at ``S+92,163``.
     - self-test bench, whole test and its assertion
   * - B11
     - The kit's datasheet does describe an address scramble.
     - minor
     - Text: it fits other sizes, so no claim on physical neighbours.
     - none
   * - B12
     - Fault kinds not found were missing from the list: coupling between
       bits of one parity, linked faults, deceptive read-destructive faults,
       the FIFO's unused ports.
     - minor
     - Listed.
     - none; no test claims them
   * - B13
     - A scan capture can write a macro, since only ``scan_en`` held the
       enables low.
     - minor
     - ``test_mode`` holds them low as well.
     - self-test bench, shift with random chains
   * - B14
     - BIST_WEN or BIST_REN at 1 outside the test costs internal power at
       every clock edge of the macro (about 0.1 mW).
     - minor
     - Every BIST_MEN, BIST_WEN and BIST_REN comes from the controller and
       rests at 0.
     - sign-off's power at three loads
   * - B15
     - The tree builder takes the BIST clock pin as a sink of its own, so
       it can move it off the functional pin's early branch.
     - minor
     - The BIST clock pins get the functional pins' latency, and the flow
       stops after the tree if the two are on different nets.
     - the layout run of release 1.4
   * - B16
     - Figures: the test is not 16 times longer than a parallel compare.
     - none
     - About seven times.
     - none
