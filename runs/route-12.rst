route-12: leaf buffers at their flops and hold buffers beside their loads
========================================================================

The stop was built again from ``route-11``'s placed database, on six
threads at commit 649c834, with two changes. The clock tree step moves a
leaf buffer that stands over 20 um from the centre of its flops, with its
dummy loads, to that centre. Each ECO pass moves a new hold buffer beside
its loads when they lie over 10 um away.

Stages
------

The tree step moved 13 leaf buffers. The figures are from the flow's
reports, at SS unless named::

   cts     ss setup +3.5 hold +28.5, ff hold +6.4, mean latency 256.3 ps
   grt     ss setup -61.8 tns -90.9, ff hold +1.7, no overflow
   route   0 markers; extracted ss setup -90.4 tns -811.9, ff hold -3.9
   eco 1   189 hold buffers, 7 moved; one DRT-1231 stop passed, 0 markers
   eco 2   start ss -1.8, ff hold +9.0; 8 hold buffers, 0 markers
   eco 3   3 hold buffers, 49 nets routed, 0 markers
   final   ss setup -4.1 tns -18.3 hold +34.7, ff setup +134.8 hold +10.1

The step found only 31 of the first pass's 189 hold buffers. It matched
the names from their start, and the 158 inside a module carry its path
(``u_hop/hold*``). The step now matches the last part of the name (commit
1f91a3d); that flow has not been run.

Sign-off
--------

``signoff run signoff/ring_stop.toml -j 6 --record`` took 18 minutes on this
layout. Its other failures are pending rows that nothing fails under any
more (IR drop and clock slew), which were removed::

   SIGNOFF FAIL ring_stop (not signed off): 23 passed; failed: ir, slack, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-11``
     - ``route-12``
   * - setup at SS
     - -14.7 ps, 4 endpoints (``ring_in_header[30]``)
     - -5.1 ps, 14 endpoints (``tx1_ready`` to ``u_tx1.occupancy[0]``)
   * - slew
     - pass
     - 3 pins over at SS, worst 364.8 ps at ``port_buffer_202/A``
   * - clock slew at TT
     - 65.0 ps on 15 pins
     - pass, worst 25.4 ps
   * - static IR drop
     - 0.71%
     - 0.696% (VSS), 0.690% (VDD)
   * - DRC, LVS, routing, grid
     - pass
     - pass
   * - port skew at SS
     - 43.5 ps
     - 40.7 ps (limit 44.4 ps)
   * - cell area, power, wire
     - 6,216.2 um2, 99.8 mW, 548,057 um
     - 6,187.5 um2, 99.8 mW, 546,636 um

The ring input ``ring_in_payload[23]`` reaches its port buffer beside the
hop column over about 95 um of wire with no cell between, so the port's
assumed driver (BUFx4) gives 364.8 ps of slew there. The second pin,
``port_buffer_406/A``, is driven by a hold buffer left 48 um from it.
Neither has been repaired. The ring ports keep no port buffer at the pin,
so a long ring input needs a repeater, or a hold buffer, near its pin.

Not run: the flow of commit 1f91a3d. The top was not built on these views.
