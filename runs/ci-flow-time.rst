Time of the flow part of CI
===========================

``make ci-flow`` runs synthesis, the scan swap, the floorplan and global placement, then the flow gate, sign-off's early run on the placed database, and the project's start utilization, SLVT and floorplan checks. Both runs below started from an empty build folder on four threads, while other jobs shared the machine.

The first run placed with the flow's own settings, timing and routability drive on, and took 18 min 8 s, of which global placement was 9 min. That leaves too little of the 20 minutes for the lint, four-state and function steps that CI also runs. The checks of this stage judge the constraints, macros, supplies, pins, chains and taps, not slack, so CI now builds its own flow variant (``ci``) that places without timing and routability drive. Slack after placement stays with ``make place``.

.. list-table::
   :header-rows: 1

   * - step
     - drives on
     - CI variant
   * - synthesis (Yosys, scan swap)
     - 3 min 22 s
     - 3 min 11 s
   * - floorplan, macros, taps, grid
     - 57 s
     - 1 min 13 s
   * - global placement with pins already placed
     - 9 min 22 s
     - 1 min 35 s
   * - flow gate, sign-off's early run in both modes, own checks
     - 4 min 27 s
     - 4 min 48 s
   * - total
     - 18 min 8 s
     - 10 min 47 s

Every check passed in both runs. The early run's own lines were::

   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  constrained  19 of 19 items passed, 193 s
   PASS  sdc          21 of 21 items passed, 196 s
   SIGNOFF PARTIAL lompoc_kc (not signed off): 5 passed

The time of the other CI steps was not measured here.

CI with the reduced revision
----------------------------

From commit c016093 CI also floorplans the reduced revision from a netlist written out of the base's CI database and runs sign-off's early check, the start utilization and the pin check on it (``make ci-reduced``). ``.ci/run`` on a fresh clone of commit 93d8bf1, with an empty home folder, took 20 min 50 s in all and passed every step::

   PASS  mutants      2 of 2 items passed, 447 s
   PASS floorplan_check: ..., start 42.92%, 16 macros, 1679 pins, 10331 flops on 16 chains
   PASS start_utilization: 48.08% (12583.4 um2 of cells and macros in 26174.0 um2 of core), target 48%
   PASS pin_check: 1677 signal pins (394 west, 962 north, 321 south, 0 east) and 2 supply pins match, die 12.960 um shorter, ...

The reduced step took between 256 and 281 s in two trial runs. The total is slightly over the 20 minutes that CI aims at.
