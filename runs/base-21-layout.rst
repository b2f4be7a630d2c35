Base revision with the leaf groups: placement, tree and global route
====================================================================

Run ``base-21`` lays the base revision out from an empty build at commit de4e586, whose leaf split groups a leaf's sinks by macro before it cuts runs (Lompoc-KC specification, Clock tree). It ran ``make stage-reuse``, ``place scan-netlist`` and ``grt`` on eight threads, beside the reduced revision's run reduced-21 (runs/reduced-21-layout.rst), which needs the base's stitched netlist.

- placement (synthesis 2 min, placement 7 min): start 43.02% in the frozen outline; the stitched netlist is the one that the reduced revision starts from;
- tree (35 min): the gate balance moved 54 gates and added 53 delay buffers (core_clk mean 419.8 ps), as in base-19; the leaf split added 90 buffers; setup +1.9 ps at SS and hold -0.2 ps at the end of the stage;
- global route (1 h 42 min, beside reduced-21's tree and global route): setup +12.6 ps, hold -28.4 ps at the end of the stage, and one gcell over capacity, against -8.4 ps and -11.8 ps in base-19::

   [INFO FLW-0940] hold repair round 1: worst hold -60.7 -> -28.4 ps
   [INFO FLW-0940] hold repair round 2: worst hold -28.4 -> -28.4 ps
   [INFO FLW-0948] incremental global route: 1 gcells left over capacity (.../congestion.rpt)
   worst slack max 12.6
   worst slack min -28.4

A scratch reading of the global-route database on its own estimate (SS and FF loaded) gave the same -28.4 ps at FF, with a TNS of -1,229 ps. The worst path is a scan link from engine 0's read-port group 3 (``u_port0.g_port[3].port_q[80]``) to group 1 (``u_port0.g_port[1].port_q[83]``): both gates hang on leaves of ``clkbuf_2_1_0_core_clk``, and the capture gate's leaf stage ``clkbuf_leaf_7_core_clk`` takes 82.8 ps with its input wire against 32.0 ps for the launch gate's, so the capture clock comes 80 ps later. The ECO stage repairs hold on the routed extraction, as it did on base-19 from -11.8 ps, but this leaf should be read again on the route.

Not run in this session: the detailed route, the ECO stage, the routed hold pass, the views and sign-off. Only one detailed route fits in memory, and the reduced revision went first. Until a later run of the base passes sign-off, base-20 (runs/base-20-signoff.rst) stays the signed-off base.
