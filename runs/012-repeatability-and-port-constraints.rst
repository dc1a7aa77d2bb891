Repeatability of the flow, and the port constraints after the clock tree
========================================================================

Two runs of the same netlist had given core clock trees whose latency
differed by 0.5 ns, and the clock tree stage warned that some output delays
had ``-min`` over ``-max``.

Repeatability
-------------

The flow ran from synthesis to the clock tree twice at 4 threads and twice
at 8 threads, one run after the other, each in a build folder of its own,
on the netlist of commit 3a392b5. Every database was byte-identical
between the two runs of a pair, stage by stage::

    run  threads  netlist   floorplan  3_place.odb  4_cts.odb  core_clk latency
    a    4        d066c936  0725affc   0792ddc3     0cb8dc7f   1761.4 to 2118.2 ps
    b    4        same      same       same         same       same
    c    8        same      same       same         same       same
    d    8        same      same       same         same       same

A traced run showed each stage reading only its own predecessor's results,
the stamped project files, the kit, the flow scripts and the sign-off
command's constraint helper, and nothing from the home folder or a
temporary one. The two logs that were 0.5 ns apart came from different
inputs: they share the netlist and the macro placement, but their rows
differ from the tap-cell step on (1,817,423 against 1,808,630 sites),
because commit 7b863ed changed the outline, grid and clock-tree settings
between them.

Later in this work the full flow of commit 6b2e44d at 8 threads gave the
same extracted timing before the ECO in two build folders (setup -1.2029 ns,
125 failing ends, 137,449 cells), which the ECO's report shows.

Two ways to lose repeatability were seen and are not closed by a check:

- The thread count is part of every stage's stamp, so a make call with
  another ``THREADS`` in the same build folder rebuilds every stage at that
  count. A call of ``make image-final THREADS=4`` in a build folder of
  8 threads rebuilt the layout at 4 threads while a sign-off run read it;
  that run was stopped and not used.
- The sign-off command's constraint helper is read by every stage but is
  not in any stamp, and the flow scripts take unset variables from the
  environment.

Port constraints after the clock tree
-------------------------------------

The warning was STA-3438 (``set_output_delay: -min lies over -max``) at
``s_axil_arready`` and 40 more ports, ``m_axis_tdata[0]`` and 64 more, and
``scan_out[0]`` and 7 more, printed where the clock tree stage reads the
constraints again over those of placement. Each port delay names the
register nearest its clock's mean arrival, which the constraints asked
for in every line. The search for it times the design, and it ran between
a port's ``-max`` line, which had just replaced the placed ``-max``, and
its ``-min`` line, so the timer saw the new ``-max`` beside the old
``-min``. It named no corner; the slow corner alone gave it too.

The constraints now ask once for each clock's reference, before any port
delay is set. The constraints written after the tree are the same as
before, no warning is printed, and the read takes 3.3 s instead of 36 s.
Sign-off's sdc, constrained and exceptions checks passed with the new file
(21, 19 and 3 items).
