top-route-11: the top with the PLL's straps and bounded port pads
=================================================================

The top was built from its floorplan on ``route-14``'s views, on eight
threads, at commit ccf86e2: the PLL's wide straps and bumps (0e33752), M7
straps back at 10.8 um, the marker step that finds renamed nets (c2debeb),
and the third ECO pass's pads at shift-mode port hold misses, bounded by
each pin's functional setup slack less 10 ps (2ed2c32).

Stages
------

The figures are from the flow's logs, at SS unless named::

   cts     213 delay buffers; ss setup -5.0, ff hold -0.5
   grt     0 overflow; ss setup -108.0
   route   3 markers; extracted ss setup -25.2, ff hold -4.2
   eco 1   14 delay cells made faster; 4 pads at tx*_ready (hold +11.7 to
           +15.4 ps at FF); 389 hold buffers; 1,810 nets routed; 2 markers
   eco 2   4 more pads at tx*_ready; 250 nets routed; 2 markers
   eco 3   176 port hold misses in shift mode (-56.3 ps at FF at the
           start); 168 pads added, 8 left without room; 489 nets routed;
           the same 2 markers
   final   ss setup +7.8, ff hold +9.5 (functional mode)

The third pass stops when markers are left. Its result, with the two
markers of one place, was taken on as ``5_5_eco.odb`` by hand so that the
final layout and the sign-off could run.

Sign-off
--------

The checks were run in four groups side by side, with
``-D stop_views=build/stop_views`` (``route-14``'s views).

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-08``
     - ``top-route-11``
   * - setup
     - +11.6 ps
     - pass
   * - hold, functional
     - -0.1 ps at FF (2 endpoints)
     - pass
   * - hold, shift
     - -19.8 ps at FF (32 endpoints)
     - -5.6 ps at FF (6 endpoints, ``tx*_ready``)
   * - IR drop
     - VDD_PLL 7.01%, VSS 4.23%, VDD 2.06%
     - VDD_PLL pass, VSS 2.09%, VDD 2.10%
   * - DRC
     - pass
     - 1 M9.W.5 (M9 wider than 2 um) at (426.28, 140.55) um
   * - routing
     - pass
     - 1 M6 spacing marker at ``u_stop3``'s edge (``u_wrap_east/_0831_``)
   * - electrical, clocks, grid, macros
     - pass
     - pass
   * - LVS, placement, constraints, exceptions
     - passed on ``top-route-07``
     - pass

The shift-mode misses are on ``tx*_ready`` pins that the first and second
passes had already padded for functional hold, so the third pass found no
room within their functional setup slack (``u_stop2/tx1_ready`` and
``u_stop5/tx1_ready`` among them). The DRC failure is new: the 8 um
``VDD_PLL`` and ``VSS`` straps over the PLL break the kit's 2 um maximum
width on M9. They must be split into straps of 2 um at most with gaps. The
routing marker is the one that the second and third passes left against the
stop's blocked edge.

Not run: the bench, coverage, mutants, equivalence and the other function
checks on this layout (CI runs them on the RTL), and the project's flat
timing and clock checks.
