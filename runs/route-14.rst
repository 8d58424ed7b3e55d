route-14: setup margin and faster delay cells in the ECO
=========================================================

The stop's three ECO passes were run again on ``route-12``'s detailed route,
on six threads at commit f57262c. The tree and routing stages are
``route-12``'s, whose scripts give the same result at this commit: the leaf
steps moved into ``flow/clock_leaves.tcl`` unchanged, and their stamps were
renewed by hand instead of running the tree again. Beside ``route-13``'s
changes, each pass now

* repairs setup with a 10 ps margin,
* makes delay cells faster on every path within 15 ps of a setup miss,
  where hold keeps its margin, and
* puts a delay cell at each hold endpoint that repair leaves below the
  margin, where setup allows.

Passes
------

The figures are from the flow's logs, at SS unless named::

   eco 1   start ss -90.4, ff hold -3.9; 80 drivers sized, one port
           repeater (ring_in_payload[23]); hold8079 and u_egress/hold8076
           from HB4xp67 to BUFx2 (tx1_ready's path); 189 hold buffers, 25
           moved; one DRT-1231 stop passed, 0 markers
   eco 2   start ss +2.9, ff hold +7.6; u_ingress/hold8478 to BUFx2;
           9 hold buffers; 0 markers
   eco 3   6 hold buffers; 0 markers
   final   ss setup -2.0 tns -2.0 hold +34.8, ff setup +134.9 hold +10.0

No hold endpoint was left below the margin in any pass, so the new delay
cell step added nothing.

Sign-off
--------

``signoff run signoff/ring_stop.toml -j 5 --record`` took about 25 minutes
while the top was built beside it::

   SIGNOFF FAIL ring_stop (not signed off): 25 passed; failed: electrical; open: slack

The failure is the pending row for slew, under which nothing fails any
more. Only one endpoint misses setup::

   ring_in_header[40] (in)              input external delay 450.0
   hold8284/Y (HB4xp67)   12.5 fF        221.2   slew 294.9
   port_buffer_34/Y (BUFx2)               84.3
   u_hop/_6886_/Y (AND2x2)                39.1
   u_hop/a_header[40]$_SDFF_PN0_/D                  slack -1.7 (sign-off)

``hold8284`` comes from the tree step's hold repair, which the ECO's move
step did not touch, so it drives the ring input's wire across half the stop.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-12``
     - ``route-14``
   * - setup at SS
     - -5.1 ps, 14 endpoints
     - -1.7 ps, 1 endpoint (``ring_in_header[40]``)
   * - hold
     - +10.1 ps
     - +10.0 ps
   * - slew
     - 3 pins over, worst 364.8 ps
     - pass
   * - clock slew at TT
     - 25.4 ps
     - 28.8 ps
   * - port skew
     - 40.7 ps
     - 38.7 ps
   * - static IR drop
     - 0.696%
     - 0.692%
   * - DRC, LVS, routing, grid, bench, coverage, mutants
     - pass
     - pass
   * - cell area, power, wire
     - 6,187.5 um2, 99.8 mW, 546,636 um
     - 6,188.4 um2, 99.8 mW, 546,110 um

Fix that followed
-----------------

The ECO's move step now takes the tree step's hold buffers too, and a
moved buffer is legalized and its nets routed again (commit 093294c, run as
``route-15``).
