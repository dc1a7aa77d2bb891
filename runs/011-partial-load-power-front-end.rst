Partial-load power: where it went, and five changes of the front end
====================================================================

Partial load drew 95.2 % of full-load power on the routed layout (record
010) against the limit of 70 %. Before changing anything we broke the power
down by net group, then changed the front end in five steps, each judged
with ``make power`` (placed design) and ``make power-cts`` (after the clock
tree), 4 threads, each in a build folder of its own.

Method
------

``scripts/power_groups.py`` (``make power-groups``) reads the netlist, the
per-instance power report and the activity of one load. A register counts
under its own name, a logic gate under the registers or clock gates that
its output reaches first, and a clock buffer under the gate or port at the
root of its branch. Toggles are per core cycle. The summary rows below
gather those groups. The runs are gate-level and zero-delay at the typical
corner with placement parasitics, as in record 007, so glitches are not
counted.

Where the power went
--------------------

Standard-cell power in mW after the clock tree, full load and partial load,
before the changes (commit 28e0ce8) and after the last one (commit 306581e):

==================================================  ======  =======  ======  =======
group                                               before           after
--------------------------------------------------  ---------------  ---------------
..                                                  full    partial  full    partial
==================================================  ======  =======  ======  =======
core clock tree up to the root, row and half gates  3.06    3.06     2.61    2.61
row, half and slice clock gates                     0.80    0.81     0.33    0.25
clock branches below row, half and slice gates      2.78    2.74     2.97    2.67
other clock gates and branches                      1.16    0.79     1.28    0.89
captured sample                                     1.26    1.17     1.34    1.24
restored (after: raw current) sample                3.15    3.30     1.31    1.21
previous sample                                     1.99    2.07     1.40    1.30
history entries                                     2.59    2.74     1.41    1.29
level tests, crossing, pulse run, rise              2.27    2.24     2.10    1.78
peak values and the maximum tree                    1.22    1.26     0.77    0.66
baseline update                                     2.37    3.96     2.35    2.82
integrators                                         3.30    1.20     3.92    0.54
window state (claim, owner, countdown)              1.51    1.30     1.30    0.79
strobe timing copies                                1.01    1.01     0.29    0.29
configuration copies                                0.09    0.08     0.04    0.02
dispatch, arbiter, gather, engines, correction,     3.03    1.40     2.99    1.36
FIFO, output
the rest (repair buffers, other slice logic)        0.39    0.38     0.19    0.14
total                                               31.93   29.52    26.56   19.87
==================================================  ======  =======  ======  =======

What the table showed before the changes:

- The restored sample toggled 0.14 times a cycle on each bit, 0.56 times a
  strobe. At the pedestal with two bits of noise it changes sign at many
  strobes, so every bit moves, and with it ``previous``, both history
  entries, the rise subtractor and the comparators. Those registers and
  their logic took 10.9 mW at partial load.
- Every armed channel drove its restored value to the peak search, whose
  first comparisons moved at every strobe (1.26 mW).
- The baseline's registers stepped at every strobe and its 20,000 gates of
  subtractor, shifter and adder followed the noise (3.96 mW).
- The full-rate tree of the core clock reached 56 row gates, 128 slice gates
  and 40 strobe-timing registers (3.06 mW), and the slices' own gates ran at
  160 MHz.
- A register clocked once a strobe whose data does not move costs about
  0.9 uW (``pulse_run``: 448 registers, 0.43 mW), so clock pins alone of the
  roughly 9,000 slice registers clocked each strobe come to about 8 mW.
- The configuration copies, which record 007 charged 2.35 mW, took
  0.08 mW: their clocks were already stopped outside register traffic.

Changes, each from a row of the table
-------------------------------------

================================================  ========  =========  ============  ============
change (commit)                                   placed    placed     clock tree    clock tree
                                                  full mW   partial    full mW       partial
================================================  ========  =========  ============  ============
none (28e0ce8)                                    26.42     91.8 %     31.93         92.5 %
1. quiet at the pedestal (7ed10e2)                24.78     85.5 %     30.64         87.7 %
2. slice gates below row gates (dcbbfbd)          23.84     84.6 %     29.93         86.6 %
3. raw samples, tests against the baseline        21.65     76.9 %     27.93         80.8 %
   (fe2ed6a)
4. strobe clocks per half (3e7c83e)               20.98     76.1 %     26.41         79.7 %
5. baseline steps at every fourth sample          20.82     70.1 %     26.56         74.8 %
   (306581e)
================================================  ========  =========  ============  ============

1. Only a crossing channel shows its value to the peak search; the rise
   subtractor and the integrator's adder see constant operands outside an
   owned window; the window countdown holds outside a claim; the per-slice
   copy of the baseline shift is gone. No arithmetic changed.
2. The slices' baseline and integrator gates hang below row gates that open
   only in the cycles where they can work, and the strobe timing is kept per
   half of the array. The full-rate tree grew, since the new row gates
   were more sinks on it (3.45 mW at change 3).
3. The slices keep raw samples, which move only in their low bits at the
   pedestal, and compare them with ``(b >> 6) + LEVEL``. The integral is
   the sum of raw samples less 32 times the window's baseline, which changes
   the arithmetic: specification and reference model first, then the RTL,
   with the cases generated again. This was the largest step.
4. One set of strobe gates serves each half of the array (18 gates on the
   full-rate tree instead of 72); the tree fell from 278 to 165 buffers.
5. The baseline takes its step at every fourth sample, and the half's step
   gate opens only then. Its registers fell from 1.85 to 0.54 mW, but its
   logic did not follow: the operand select that holds it still at the
   other samples moves twice every four strobes, and the sign of the
   difference still flips at the pedestal, so the logic took 1.96 mW.

Every change passed all twelve bench runs against the model before it was
measured. Changes 2 to 5 went through the design review (the design review's
section on the front end for partial-load power, P1 to P8).

Result and cause of the remaining miss
--------------------------------------

Partial load is 70.1 % of full load on the placed design and 74.8 % after
the clock tree, from 91.8 % and 92.5 %. What still runs at partial load as
at full load is the clock tree at full rate up to the 18 half gates and the
other units' gates (2.6 mW), the branches below the half gates (2.7 mW),
the four copies of each sample that the pipeline keeps (captured, current,
previous, two history entries: 5.0 mW), the level tests (1.8 mW) and the
baseline's logic. Per-event work grew a little at full load, since the
integrators now add raw samples, whose upper bits move (3.92 mW).

The routed figure, which is what the Statement of Work judges, comes from
sign-off's power check on the final layout: 79.7 % (record 014).

Not run
-------

- Glitch power (zero-delay activity), the slow and fast corners, and the
  memories' power.
- A ring of four raw entries written once a strobe, in place of current,
  previous and the history, was worked out on paper (about 1.5 mW less,
  less the power of its selects) and not built.
