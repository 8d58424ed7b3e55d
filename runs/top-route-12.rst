top-route-12: the PLL's straps in bands and the shift clock from the north
===========================================================================

The top was built from its floorplan on ``route-18``'s views, on eight
threads, at commit c56b8c4: the PLL's straps as bands of three 2 um M9
straps next to the PLL's middle (``top-ir-02``), and ``scan_clk`` on the
north edge over the channel between ``u_stop1`` and ``u_stop2``, straight
above the clock root. ``route-18``'s databases and GDS stood in as the
stop.

Stages
------

The figures are from the flow's logs, at SS unless named::

   cts     211 delay buffers; scan_clk on one port buffer and 2 stages to
           the clock root (5 from the west edge before); ss setup +1.8,
           ff hold +5.4
   route   0 markers; extracted ss setup -10.0, ff hold -35.2
   eco 1   19 delay cells at hold misses; 442 hold buffers; 2,026 nets
           routed; 0 markers
   eco 2   8 delay cells; 191 nets routed; 0 markers
   eco 3   122 port hold misses in shift mode (-54.9 ps at FF at the
           start, -56.3 ps in top-route-11); a delay cell at every one of
           them, none left without room; 400 nets routed; 0 markers
   final   ss setup +15.1, ff hold +10.0

No pass left a router marker, so no database was taken on by hand.

Sign-off
--------

The checks were run in four groups side by side, with
``-D stop_views=build/stop_views`` (``route-18``'s views).

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-11``
     - ``top-route-12``
   * - setup
     - pass
     - pass, +15.3 ps (``mgmt_tx_ready``)
   * - hold, functional
     - pass
     - pass, +10.0 ps at FF
   * - hold, shift
     - -5.6 ps at FF (6 endpoints, ``tx*_ready``)
     - pass, +10.0 ps at FF
   * - IR drop
     - VDD_PLL pass, VSS 2.09%, VDD 2.10%
     - VDD_PLL 1.54%, VDD 2.16% (``clkbuf_stop_root``), VSS 2.27%
       (``ring_buffer_132``, 20.7, 73.4 um)
   * - DRC
     - 1 M9.W.5 at (426.28, 140.55) um
     - pass (517 of 2,581 windows)
   * - routing
     - 1 M6 marker at ``u_stop3``'s edge
     - pass
   * - electrical, clocks, grid, macros
     - pass
     - pass
   * - LVS, placement, SDC, constraints, exceptions
     - pass
     - pass

The timing, routing and DRC groups stopped on their pending rows, because
nothing failed under them any more. The shift-mode port misses closed
because the shift clock's common path from its port to the clock root, on
which a budget gets no reconvergence credit, is now two stages instead of
five, and every one of the third pass's pads then fitted within its pin's
functional setup slack.

The core rails dropped more than on ``top-route-11``. The ``VSS`` spot
moved to a ring buffer at the west end of the south row, and ``VDD`` is
again worst among the clock root's 211 delay buffers. Why the ring buffer
drops more here was not studied. This layout has the mesh of ``top-ir-03`` without its
second M8 strap.

Project checks
--------------

``make check-flat-timing check-clock-tree`` was run with the netlists and
SPEF of both levels named by their full paths, so that make did not see the
build's targets (the first attempt without them started to rebuild the
top's clock tree for another views folder and was stopped; the final
databases were not touched)::

   flat_timing: func ss: setup -24.3 ps (57 failing), hold 33.0 ps: miss
   flat_timing: func ff: setup 138.2 ps, hold 2.3 ps: pass
   flat_timing: shift ss: setup 674.0 ps, hold 33.0 ps: pass
   flat_timing: shift ff: setup 755.0 ps, hold 2.3 ps: pass
   clock_tree: func ss: 64985 flops, insertion 496.7 to 597.5 ps
               (limit 595), skew 100.7 ps (limit 100): miss
   clock_tree: func ff: insertion 327.1 to 433.8 ps, skew 106.6 ps: miss
   pll_keepout: 0 cells, 0 signal shapes, 0 other supply shapes: PASS
   utilization: stop 56.3%, SLVT 3.5% (stop), 3.7% (top): PASS

The flat setup misses are on the stops' line port inputs (``rx*_valid`` and
``tx*_ready`` into ``rx1_ready``, the receive skid buffer and the transmit
read place). In the flat view the port budget counts from a register inside
a stop, whose clock is later than the top's own, and the top's third-pass
pad and the stop's own input hold buffer both sit on the path (34 ps and
87 ps at SS on ``rx11_valid``). Each level meets its own budget. The
latest flop is in a stop's egress (597.5 ps at SS) and the earliest at FF
is a top register (``u_reset_dist/stop_rst_n[6]``), so the tree misses its
insertion and skew targets by 2.5 ps and 6.6 ps.

Not run: the bench, coverage, mutants, equivalence and the other function
checks on this layout (CI runs them on the RTL), and the scan shift check.
