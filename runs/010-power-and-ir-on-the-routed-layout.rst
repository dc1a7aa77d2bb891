Power at three loads and IR drop at the chip's crossings, routed layout
=======================================================================

These runs took the layout of record 009 (the ECO's DEF and GDS, commit
a3410f4) through sign-off's own power and IR checks again, with other
workloads and feed points than the whole run used. Each ran with
``--only power`` or ``--only power,ir`` and its own ``--out``, 3 or 4 jobs.

Power at three loads
--------------------

Sign-off's power check ran once for each of the bench runs ``workload``
(in the whole run), ``idle`` and ``partial``, at the typical corner with
extracted parasitics, over each run's measurement window. The ratios come
from ``scripts/signoff_power_ratios.py``, which takes standard-cell power as
the total less macros and pads::

    workload  standard cells   40.297 mW (total 40.344, macros 0.047, pads 0.000)
    idle      standard cells    1.073 mW (total 1.074, macros 0.002, pads 0.000)
    partial   standard cells   38.379 mW (total 38.383, macros 0.004, pads 0.000)
    PASS idle: 2.7 % of full load (limit 12 %)
    OPEN partial: 95.2 % of full load (limit 70 %)

Idle meets its limit. Partial load misses it by more than on the placed
design (91.8 %, record 007 repeated after the front end's rework), because
the routed clock tree, which runs the same at both loads, weighs more once
extracted. The cause is the one record 007 gives, and the item stays in
``signoff/pending``. ``make signoff-power-ratios`` repeats these runs.

IR drop at the chip's crossings
-------------------------------

The whole run fed each rail over all 33 of its TopMetal1 pins. Here the
feeds are only where the chip's TopMetal2 straps would cross them, each net
every 200 um as the integration notes assume, 264 points a rail
(``scripts/supply_feeds.py``, ``make feeds``)::

    PASS  ir           2 of 2 items passed, 786 s
        note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 264 points of power.sources
    drop/VDD 0.14583 % (at most 3), 1.75 mV at u_dispatch.done_due[2]
    drop/VSS 0.1195 % (at most 3), 1.43 mV at fanout34358

The drop barely moves from the whole run's 0.146 %, since the TopMetal1
straps carry the current along the block's height. The feed points now
stand in the sign-off configuration (``signoff/evp_feeds.toml``).
