Runs
====

Each row is a run that decided something; its record (``NNN-*.rst``) has
the report lines, the diagnosis and the figures before and after. Slack is
at the slow corner in mode ``func`` as the flow timed it unless the row says
sign-off; hold is the worst at the fast corner. A dash means the stage was
not reached or the figure not taken.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 002 first full placement
     - placement
     - -5.39
     - -4584
     - -0.43 (no tree)
     - --
     - --
     - 1,829,881 synthesized
   * - 003 route trial
     - detailed route, fill
     - -0.28 (after global-route repair)
     - --
     - --
     - 134 edges before detailed routing
     - 0 router
     - --
   * - 004 power grid
     - grid built, routed in 006
     - --
     - --
     - --
     - 0 on Metal4 (first route)
     - --
     - --
   * - 005 clock tree
     - clock tree, routed in 006
     - -1.171
     - -17.22
     - +0.077
     - 0
     - 0 router
     - 2,739,205
   * - 006 routed layout, run 11
     - GDS and DEF
     - -1.171 (sign-off -1.223)
     - -17.22 (sign-off -18.42)
     - +0.077 (sign-off +0.034)
     - 0
     - 0 router
     - 2,739,205 (66 %)
   * - 007 power at three loads
     - placement and clock tree
     - --
     - --
     - --
     - --
     - --
     - 115,888 cells
   * - 008 wells, hold and ECO (new RTL, margin 0.1)
     - ECO on the finished layout
     - +0.077 (sign-off +0.062)
     - 0
     - +0.105 (sign-off +0.048)
     - 0
     - 0 router, 0 DRC (sign-off)
     - 2,749,226 (66 %)
   * - 009 whole sign-off of the ECO layout
     - sign-off, both modes
     - +0.062
     - 0
     - +0.048
     - 0
     - 0 router, 0 DRC, LVS clean
     - 1,951,977 (66.2 %)
   * - 010 power and IR on the routed layout
     - sign-off power and IR checks
     - --
     - --
     - --
     - --
     - --
     - --
   * - 011 partial-load power, five changes of the front end
     - placement and clock tree
     - --
     - --
     - --
     - --
     - --
     - 137,449 cells before the ECO (commit 6b2e44d)
   * - 012 repeatability and port constraints
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
   * - 013 closure in the frozen outline
     - ECO on the finished layout, sign-off
     - +0.109 (flow)
     - 0
     - +0.104
     - 0
     - 0 router
     - 139,865 cells
   * - 014 make signoff from a clean checkout, release run
     - sign-off, both modes, extra DRC rules
     - +0.097 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,103,202 (69.8 %)
   * - 015 routed power by group
     - no new run: record 014's reports read again
     - --
     - --
     - --
     - --
     - --
     - --
   * - 016 extraction of the flow against sign-off
     - routed layouts of four attempts, ECO
     - +0.225 (flow, after routing)
     - 0
     - +0.075
     - --
     - 0 router
     - --
   * - 017 partial-load power on the routed layout
     - routing, ECO, sign-off's power at three loads
     - +0.214 (flow)
     - 0
     - +0.080
     - --
     - 0 router
     - --
   * - 018 make signoff for release 1.1, release run
     - sign-off, both modes, extra DRC rules
     - +0.111 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,281,561 (74.0 %)
   * - 019 area breakdown of release 1.1
     - no new run: record 018's netlist, layouts and logs read again
     - --
     - --
     - --
     - --
     - --
     - 2,281,561 (1,737,259 synthesized)
   * - 020 area recovery into the frozen outline
     - routing, ECO; sign-off's power at three loads for the kept attempt
     - +0.138 (flow, after the ECO)
     - 0
     - +0.106
     - --
     - 0 router
     - 1,766,502 at the start (61.83 %), 2,119,568 routed (70.1 %)
   * - 021 make signoff for release 1.2, release run
     - sign-off, both modes, extra DRC rules
     - +0.140 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,119,568 (70.2 %)
   * - 022 the slices' area changes at the release's synthesis settings
     - synthesis of four RTL states
     - --
     - --
     - --
     - --
     - --
     - 1,699,040 to 1,598,269 synthesized
   * - 023 spare cells, make signoff for release 1.3
     - sign-off, both modes, extra DRC rules
     - +0.181 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,139,827 (70.7 %) with the spares
   * - 024 metal-only ECO of review finding A13, release 1.3.1
     - sign-off of the change, both modes, extra DRC rules
     - +0.181 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,139,827 (70.7 %), no cell added
   * - 025 make signoff and make metal-signoff, each as one command
     - both sign-offs, both modes, extra DRC rules, and the project's checks
     - +0.181 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,139,827 (70.7 %), DEFs those of 023 and 024
   * - 026 release 1.4 candidate: start at four synthesis settings, first
       layout (spare reach 102 um), second layout
     - timing ECO, routed checks
     - +0.155
     - 0
     - +0.106
     - 0
     - 0 router
     - 1,770,548 at the start (61.93 %), 71.5 % routed
   * - 027 make signoff of the release 1.4 candidate, one command
     - whole sign-off, both modes, extra DRC rules, and the project's checks
     - +0.157 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,177,485 (71.5 %); full load 29.892 mW, over 29.081
   * - 028 metal-only stage on the 1.4 candidate, trial patch
     - metal ECO, whole sign-off of the change, project checks
     - +0.157 (sign-off)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - no cell added; 7 nets rerouted
   * - 029 clock power of the 1.4 candidate: the tree's cells, gates
       beside their root gate, slew aims, power recovery
     - clock tree and power after it; sign-off's power check on two
       layouts
     - +0.139 (flow, routed)
     - 0
     - +0.095
     - 0
     - 0 router
     - full load 28.820 mW, partial 68.2 %
   * - 030 make signoff of the rebuilt 1.4 candidate, one command
     - whole sign-off, both modes, extra DRC rules, and the project's checks
     - +0.141 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,120,954 (70.2 %); full load 28.820 mW
   * - 031 metal-only stage on the rebuilt 1.4 candidate, trial patch
       and the two bad patches
     - metal ECO, whole sign-off of the change, project checks
     - +0.141 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - no cell added; 7 nets rerouted
   * - 032 claims held through a block and the register port's deciding
       edge: the mends, area at the start, layouts at eight and sixteen
       synthesis tries
     - timing ECO, sign-off's power check at three loads
     - +0.129 (sixteen tries)
     - 0
     - +0.105
     - 0
     - 0 router
     - start 1,770,537 (61.93 %); full load 28.973 mW, partial 68.9 %
   * - 033 make signoff of the candidate with both mends, clean checkout
       of c2ae421
     - whole sign-off, project checks
     - +0.101 (sign-off)
     - 0
     - +0.104 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - 2,135,745 (70.6 %); partial 68.9 %, over 68.4 %
   * - 034 the slices' baseline gate at step samples only; make signoff
       of the candidate, clean checkout of 941c9aa
     - whole sign-off, project checks
     - +0.179 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0 router, 0 DRC, LVS clean
     - start 1,771,655 (61.95 %), 2,133,459 routed (70.5 %); full load
       29.065 mW, partial 68.2 %
