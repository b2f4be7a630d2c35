Base revision: whole run of the flow after base-10's fixes
==========================================================

Run ``base-11`` is one ``make signoff`` from a clean clone of commit 6e3d065 on eight threads. It carries the fixes that base-10 led to: nets named apart from the clock buffers, the balance step's round check and the move of registers hung above their branch's leaves, and the reset pins' hold kept in the flow's SDC. The ECO stage is not part of this commit's ``make signoff``. Its detailed route was held for 16 minutes while run base-10e routed, and the run was stopped during the hand-off views, before the project's checks and ``signoff run``.

.. image:: base-11-routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base-11
     - base-10
   * - clock tree: balance step
     - 31 gates moved, 9 delay buffers, one ``fabric_clk`` register moved below its leaves
     - 31 gates moved, 9 delay buffers
   * - clock tree: setup and hold after repair
     - +0.7 / -0.0 ps (2,649 hold buffers)
     - +0.7 / 0.0 ps (2,685 hold buffers)
   * - global route: overflow, wire length
     - 0, 986,799 um
     - 0, 969,872 um
   * - global route: setup before repair
     - -157.6 ps on 1,739 endpoints
     - -117.6 ps on 899 endpoints
   * - global route: after repair, stage end
     - +4.3 ps after repair; -3.9 ps (TNS -4.9 ps), hold -2.4 ps at the end (2,426 hold buffers)
     - +15.5 ps after repair; -6.0 ps (TNS -11.5 ps), hold -3.0 ps at the end (1,148 hold buffers)
   * - detailed route: markers after each pass
     - 25,495, 3,571, 2,358, 83, 3, 3, 0
     - 25,023, 3,352, 2,228, 45, 4, 4, 0
   * - detailed route: time, memory
     - 2 h 27 min with the 16 minutes held, 27.9 GB at its peak
     - 2 h 12 min, 27.7 GB

The tree came out as base-10's apart from the one register, yet the global route was 1.7% longer and its repair started 40 ps further from closure on twice the endpoints. Base-10b, with the SDC read twice more, had started at -177.2 ps; the spread between these three runs is that of the global route itself.

The router again reached no marker.

Final database
--------------

Read in OpenROAD on the final database and its extraction, with the project's SDC at both corners of the flow::

   PROBE WC setup -1.8 tns -1.8 hold -10.3 tns -467.2
   PROBE BC setup 231.4 tns 0.0 hold -30.1 tns -18504.4
   PROBE slew 106 cap 0
   PROBE clashing net names 0

No net shares an instance's name, so the netlist is legal without the ECO stage's renaming. Setup is 8 ps better than base-10 at SS, and 106 pins break the slew limit (base-10: 113). Hold at FF is much worse: every west clause input into the queue headers misses by up to 30 ps, because the headers' registers are clocked 73 ps after the register that the budgets count from::

    247.5  247.5   clock network delay (propagated)
      0.0  247.5 v input external delay
    ...
    320.4  320.4   clock network delay (propagated)
     -30.1   slack (VIOLATED)

That reference was chosen when the SDC was first read, before the balance step, as in reduced-04. Sign-off takes its own reference at each corner, so its figure can differ; it was not run. The flow now reads the SDC again after the balance step (commit 793def4).

Eleven leaves read over 50 ps at SS, up to 81.4 ps, all of them read-port leaves in the band but one, which the ECO stage splits at 55 ps.

Not done in this run: the views, the project's checks, ``signoff run`` and the ECO stage.
