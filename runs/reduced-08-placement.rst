Reduced revision: placement from base-13's netlist stops in the scan stitch
==========================================================================

Run ``reduced-08`` is ``make place REVISION=reduced`` (three threads) on commit a82cc6b, from the scan-inserted netlist of run base-13's placed database (RTL 277758f, port buffers at their pins). The netlist starts at 48.27% in the reduced core of 242.352 x 108.000 um::

   [INFO FLW-0911] cells 8138.6 um2, macros 4494.3 um2, core 242.352 x 108.000 um (56 steps), start 48.27%, strip 6 steps (12.96 um) for 48.27%

Global placement took 340 s, and the hook after it then stopped::

   [ERROR FLW-0937] port_buffer_scan_in_12 drives 2 pins, not one SI

The hook after global placement runs the scan stitch in both revisions, so every reduced run so far (reduced-01 to reduced-07) has ordered and stitched its chains again by its own placement. The requirements build the reduced revision from the base's scan-inserted netlist with no new stitching, so this is a fault of the flow, not of this netlist alone: in the reduced revision the hook must keep the base's chains and take the base's chain list, and the port buffers are then only moved to their pins. The fix changes the placement hook, which every stage group of the base depends on as well, so it waits until run base-13 has finished its stages. Why the stitch fails on this netlist and not on base-09's was not looked into.

Fix
---

In the reduced revision the hook now copies the base's chain list (from the base's hand-off folder, beside the scan netlist) and does not stitch; the port buffers are moved to their pins as before (commits 4fd60f0 and 1eeb156). The first try read the netlist setting, which the placement stage erases, and stopped at once. Run reduced-09 then placed the netlist with its chains kept::

   [INFO FLW-0942] scan chains of the base netlist kept, list from /work/rel/r14/build/base/out/lompoc_kc.scan_chains.txt
