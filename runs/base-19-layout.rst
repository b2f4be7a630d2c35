Base revision with the 10 ps ECO hold margin: layout again from synthesis
=========================================================================

Run ``base-19`` lays the base revision out again at commit f3d1796 (lock table of commit 700d7dc, ECO hold margin 10 ps), in a checkout of its own on eight threads, after the stage reuse of a first try at that commit's change had removed base-18's results (runs/base-18-layout.rst). It ran ``make stage-reuse``, ``place``, ``cts`` and ``grt``; the detailed route waits for the reduced revision's ECO route, since only one route fits in memory.

Its inputs up to the route are base-18's, and so far its results are too:

- placement: start 43.02% in the frozen outline, and ``make scan-netlist`` wrote a stitched netlist whose hash the reduced revision's stage reuse found equal to that of base-18's (a dry run of the stage reuse on a copy of the reduced build's stamps: synthesis to route kept);
- tree (43 min 40 s): the gate balance moved 54 gates and added 53 delay buffers (core_clk mean 419.0 ps), the setup repair ended at +5.8 ps and hold went from -73.0 ps to 0.0 ps, as in base-18;
- global route (1 h 36 min, base-18: 2 h 12 min beside other runs): setup -8.4 ps and hold -11.8 ps at the end of the stage, one gcell left over capacity, as in base-18::

   [INFO FLW-0940] hold repair round 1: worst hold -15.1 -> -11.8 ps
   [INFO FLW-0940] hold repair round 2: worst hold -11.8 -> -11.8 ps
   [INFO FLW-0948] incremental global route: 1 gcells left over capacity (.../congestion.rpt)
   worst slack max -8.4
   worst slack min -11.8

The detailed route (``make finish NUM_CORES=8``, started once the reduced revision's ECO route had ended) took 1 h 26 min at a peak of 28.8 GB and ended with no marker (25,002 / 3,233 / 2,100 / 47 / 1 / 1 / 0), as base-18's did.

Not run in this session: the ECO stage with the 10 ps hold margin, the views and sign-off. The next step is ``make signoff NUM_CORES=8`` in the same build, which keeps synthesis to the route by the stage reuse.
