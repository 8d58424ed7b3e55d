top-route-13: a second M8 strap per net
=======================================

The top was built again from its floorplan on ``route-18``'s views, on
eight threads, at commit 4325d3d, which adds a second M8 strap of each net
between the mesh's own (``top-ir-03``). Its second ECO pass was killed out
of memory beside the project's flat timing sessions and was resumed with
``make top-final top-views``, which redid that pass and what follows.

Stages
------

The figures are from the flow's logs, at SS unless named::

   route   3 markers; extracted ss setup -13.5, ff hold -32.5
   eco 1   20 delay cells at hold misses; 2,226 nets routed; two DRT-1231
           stops passed; 1 marker
   eco 2   1 marker
   eco 3   86 port hold misses in shift mode, a delay cell at every one;
           0 markers
   final   ss setup +30.9, ff hold +9.8

Sign-off
--------

Only the timing and IR checks were run, each on its own, with
``-D stop_views=build/stop_views``::

   slack: 36 of 37 items pass; the 37th is the stale pending row for shift
          hold in that checkout
   setup/func/SS  +30.9 ps, tx10_ready to u_stop5/tx0_ready
   hold/func/FF   +9.8 ps
   hold/shift/FF  +2.8 ps, scan_en to u_reset_dist/top_stage[2]
   fail drop/VDD: 2.0284 % (at most 2), 14.2 mV at clkbuf_stop_root (423.144, 164.43)
   fail drop/VSS: 2.0754 % (at most 2), 14.5 mV at ring_buffer_132 (20.736, 73.44)

.. list-table::
   :header-rows: 1

   * - Rail
     - ``top-route-12``
     - ``top-route-13``
   * - ``VDD_PLL``
     - 1.54%
     - pass
   * - ``VDD``
     - 2.16%
     - 2.03%
   * - ``VSS``
     - 2.27%
     - 2.08%

The second M8 strap gained 0.13 and 0.19 point, as the experiment on
``top-route-12``'s database had shown, and both core rails still miss at
the same two cells. Not run on this layout: DRC, routing, LVS, clocks,
electrical, the constraint checks and the project's flat checks.
