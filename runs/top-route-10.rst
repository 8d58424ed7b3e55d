top-route-10: M7 straps at half pitch
=====================================

The top was built from its floorplan on ``route-14``'s views, on eight
threads, at commit 0d82a8f. Beside the PLL's wide straps and bumps of
0e33752, its grid had M7 straps every 5.4 um for each net in place of
10.8 um, so that the rails would reach M7 twice as often. ``top-ir-01`` had
placed the core rails' remaining drop (VDD 2.06%, VSS 2.09%) below M8,
because doubling the bumps gained under 0.1 point.

Stages
------

The figures are from the flow's logs, at SS unless named::

   floorplan  grid check passed; 2 VDD_PLL and 2 VSS straps over the PLL
   cts        ss setup -5.0, ff hold -0.5
   grt        0 overflow, M7 2.57% used; ss setup -184.6 (reset release
              from u_reset_dist to ports_open at the west edge)
   route      violations after iterations 0 to 12:
              9271, 3125, 3058, 241, 86, 70, 65, 64, 63, 63, 62, 61, 61

``top-route-09``, with straps every 10.8 um, stood at 5 violations after its
twelfth iteration and ended with 3 markers. Here the router was stuck at 61:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - Short on M3 with VDD or VSS
     - 37
   * - Metal spacing on M3
     - 19
   * - Cut spacing on V3 and V4
     - 3
   * - Other (M4, M5)
     - 3

Of the 62 markers in the router's report after iteration 10, 32 lie within
30 um of the west die edge and 19 within 30 um of the east edge, that is in
the wrap stations' register columns, against the M3 landing pads of the
grid's via stacks from M2 to M7. The columns hold two 560-bit slot stages
in 21.6 um, and the denser straps put a stack on every rail there every
5.4 um.

During the thirteenth iteration the router grew to 33 GB beside the stop's
ECO and was stopped by the kernel's out-of-memory killer.

Result
------

The grid is back at 10.8 um (ccf86e2). An M5 layer between the rails and
M7, as in the stop's grid, was tried first and stopped in the floorplan
with PDN-0179 (channels that pdngen could not repair). The core rails' drop
stays open.

Not run: the ECO, the final layout and the sign-off.
