top-route-07: the top on route-11's views, with ring output buffers
===================================================================

The top was built from placement on eight threads at commit 0670c8f, with
``route-11``'s routed views and GDS in every stop position. Three changes
came with it:

* Placement puts a buffer (BUFx4f) beside each stop ring output that feeds
  the top's cells: 1,114 nets from ``u_stop3`` and ``u_stop7`` to the wrap
  stations, each buffer within 5.2 um of its pin after legalization.
* The first ECO pass's clock balance step kept its list of stop clock pins
  in a variable named like the pass's record of every net's pins, so that
  the pass saw 23,254 of 23,308 nets as changed and routed them all again
  (found on a first try of this run on the stop's early abstract, which was
  stopped). With the name changed the pass routes 1,630 nets.
* The shift-mode pass repairs hold on the functional ports, with the core
  clock's period as their maximum delay for that repair alone (1,141 inputs
  and 1,140 outputs).

Stages
------

::

   place   wns +5.4 hold -46.4 (ideal clocks), 70% utilization
   cts     ss setup +3.9 hold +31.7, ff hold +3.4; stop flops 530.1 ps,
           register groups 526.2 to 544.6 ps, 220 delay buffers, 229 hold buffers
   grt     ss setup -131.2 tns -343.1, ff hold -23.4
   route   3 markers
   eco 1   start ss -37.2 tns -1328.6, ff hold -20.1; 9 delay buffers added
           and 11 taken out; 90 slew buffers, 31 drivers sized; 132 hold
           buffers; 2 markers
   eco 2   start ss +20.0, ff hold +0.5; 114 hold buffers (RSZ-0064); 0 markers
   eco 3   start (shift) ss hold -77.0, ff hold -60.8; 157 hold buffers
           (RSZ-0064); 786 nets routed; 0 markers
   final   ss setup +6.2 hold +34.2, ff setup +169.3 hold -0.8 (functional)

The slew step left no pin over the limit at SS in any pass, where
``top-eco-03`` left 59 stop output pins up to 470 ps.

The third pass printed no net to route again although it added 157
buffers. Their nets had no wire by the time they were counted, and all 786
nets without a wire were routed. Why the wires were already gone was not
looked into.

Sign-off
--------

The timing and layout checks were started with ``--only`` and eight
threads in all, DRC in a run of its own. When this record was written,
these had ended::

   PASS  placement, parasitics, corners, grid, lvs, constrained, exceptions, sdc
   FAIL  electrical   13 of 14 items passed (the pending row now has nothing under it, removed)
   OPEN  slack        33 of 36 items passed
   FAIL  clocks       8 of 10 items passed
           slew/func/TT: 79.671 ps (at most 60), u_wrap_east/ring_out_payload[302]$_DFF_P_/CLK; 2 of 3240 pins over

Setup is met in both modes at every corner. Hold misses:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``top-eco-02``
     - ``top-route-07``
   * - func, FF
     - -7.6 ps on 8 endpoints
     - -0.7 ps on 3 (``tx4_ready`` to ``u_stop2/tx0_ready``)
   * - shift, TT
     - -11.2 ps on 10
     - -0.1 ps on 1 (``mgmt_rx_data[24]``)
   * - shift, FF
     - -30.9 ps on 226
     - -22.2 ps on 42 (``tx4_ready`` to ``u_stop2/tx0_ready``)

Slew now passes at the top. Clock slew at TT misses on 2 wrap station
flops (79.7 ps), whose cause has not been looked into. The routing, macros,
IR and DRC checks had not ended, and their results are not recorded.

Not run: the function checks (bench, gatesim, equivalence, coverage) at
this level on this layout, the project's flat timing, clock and keep-out
checks. The top was not built on ``route-12``'s views.
