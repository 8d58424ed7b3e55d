top-ir-05: the top's grid sized for the stops' current
=======================================================

With the stop's own run present, the IR check of ``top-route-14`` drew each
stop's power through the top's grid (0.82 W in all) and read::

   fail drop/VDD: 8.74 % (at most 2), 61.2 mV at u_stop1
   fail drop/VSS: 10.79 % (at most 2), 75.5 mV at u_stop5

The grid had been sized on the top's own 26 mW.

Estimate on the floorplan
-------------------------

A session script ran OpenROAD's ``analyze_power_grid`` on the top's
floorplan database (commit d332404, ``route-18``'s placed abstract), with
the unplaced cells removed, 99 mW set on each stop by
``set_pdnsim_inst_power``, 0.7 V, and the sheet and cut resistances of the
platform's RC settings (M6 to M9 about 0.4 ohm a square, V6 and V7 8.2 ohm
and V8 6.3 ohm a cut). On the grid of ``top-route-14`` it read 8.66% on
``VDD`` and 10.69% on ``VSS``, close to the sign-off's figures, so the grid
was designed on this estimate. Each variant was a full floorplan run of
``flow/ring_top/floorplan.tcl`` with its own ``pdn.tcl``.

The analysis's current file shows where the drop comes from. Each stop's
current enters the top's grid at the middle of each of its 19 M6 straps of
a net, so about 140 mA enters along one line down the stop's middle, and
the worst node is that line. The average drop over all nodes was only
2.6 mV. With the resistance of M6 and V6 set near zero on a trial grid,
which spreads the current over the whole stop, ``VDD`` fell from 2.98% to
0.41%. Zeroing M7 and V7 gave 2.26%, M8 and V8 1.47% and M9 1.85%, so
every layer above the stop carried a share of the drop.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
   * - ``top-route-14``'s grid
     - 8.66%
     - 10.69%
   * - a bump on every M9 strap, every 21.6 um along it
     - 7.26%
     - 6.85%
   * - and M7 pairs every 5.4 um over the stops
     - 4.56%
     - 4.41%
   * - and the ``VDD`` strap 0.33 um from each stop's middle
     - 4.29%
     - not run
   * - and M8 and M9 meshes of 1.6 um straps every 5.4 um, a bump on every
       fourth strap
     - 2.98%
     - not run
   * - the same with a bump on every second strap
     - 2.36%
     - not run
   * - the same with the PLL's straps taken from the mesh, and one M7 pair
       astride each stop's middle
     - 2.37%
     - 1.62%
   * - and M8 moved by 1.74 um
     - 1.88%
     - 2.01%
   * - and M8 moved by 1.45 um
     - 1.94%
     - 1.94%
   * - and M8 and M9 straps of 1.7 um
     - 1.77%
     - 1.97%
   * - M8 moved by 1.45 um, bumps every 10.8 um along the straps
     - 1.65%
     - 1.69%
   * - M8 moved by 1.45 um, a bump on every strap every 21.6 um
     - 1.79%
     - not run

The ``VSS`` runs marked "not run" failed the grid's connectivity check,
because the old PLL bands sat among the mesh's straps. Straps of 2.0 um,
0.7 um apart, were not judged, since wide metal needs 1.0 um.

Grid in the flow
----------------

``flow/ring_top/pdn.tcl`` now builds the grid of the 1.65% row (commit 5a43930).
M8 and M9 are meshes of 1.6 um straps with a pair every 5.4 um. Over each
stop a macro grid puts an M7 pair every 5.4 um, placed so that one pair
stands astride the stop's middle, and the script checks that pair on every
stop. The M8 offset leaves the stops' ``VDD`` and ``VSS`` M6 straps 1.3 to
1.6 um from an M8 strap of their net. Each rail has a bump every 10.8 um
each way. Seven ``VDD_PLL`` straps replace the cut ``VDD`` straps over the
PLL, and the PLL's two bumps land on the three straps of their net nearest
its middle, where the estimate reads 1.03% on ``VDD_PLL``.

Not judged here: the top's own cells (left out of the estimate), the
grid's DRC and its effect on routing, and the sign-off's own IR check. They
follow in ``top-route-16``.
