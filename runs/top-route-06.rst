top-route-06: the top balanced on the routed stop and again after routing
=========================================================================

The top was built again from synthesis, with its back end on the routed
views of ``route-09`` (copied to a folder of their own and named with
``TOP_STOP_VIEWS``, because the stop's own folder was about to be rebuilt
as ``route-10``), on eight threads. The changes answer ``top-route-05``:

* The tree is balanced to the routed stop's latency, 221.3 ps midway
  between 190.7 and 251.9 ps, where the abstract gave 257.9 ps.
* The first ECO pass balances the tree again on the extracted parasitics
  of the routed top (``flow/ring_top/eco_clock.tcl``).
* Each constant pin has a tie cell of its own. One TIEHIx1 had driven the
  unused set input of every port gate copy across the die, the 3.1 ns slew
  that ``top-route-05``'s sign-off put down to the synchronizer's clear.
* ``ref_clk`` has a buffer at its port and one every 100 um to the PLL.

Placement to detailed route
---------------------------

::

   cts: stop tree 190.7 to 251.9 ps, balanced to 221.3 ps
   cts: ref_clk buffered at its port and 5 times to the PLL
   cts: stop flops 515.0 ps, groups 507.6 to 528.8 ps, target 519.2 ps
   cts: 206 delay buffers
   ss setup wns 2.5 tns 0.0 hold wns 29.7 tns 0.0
   ff setup wns 174.5 tns 0.0 hold wns -2.6 tns -9.8
   ss setup wns -140.1 tns -1015.1 hold wns 21.0 tns 0.0     (global route)
   route: 1 router markers

The global route had no overflow. Its worst path ran from
``u_reset_dist/release_stage``, fixed over the PLL, to ``ports_open``, fixed
beside the management ports at the west edge, through nine repair buffers
(-140.1 ps), and the next from the same stage to the south-east port gate
copy (-44.9 ps). On the extracted parasitics of the detailed route both had
slack, and the worst path was ``mgmt_tx_ready`` (-8.7 ps). The detailed
route took 1 h 46 min (7,249, 2,026, 1,838, 100, then 49 and less) and left
one marker at ``u_stop4``'s east edge.

Balance on the routed parasitics
--------------------------------

The first ECO pass measured every branch before any repair::

   eco: 5_route ss setup wns -8.7 tns -175.8 hold wns -24.8
   eco: 5_route ff setup wns 161.1 tns 0.0 hold wns -44.6
   eco_clock: BUFx4_ASAP7_75t_SL delay 24.0 ps over 40 buffers
   eco_clock: stop columns 262.0 261.6 299.8 285.1 ps, stop flops 521.1 ps midway
   eco_clock: 19 register groups 494.2 to 596.0 ps
   eco_clock: column 0 37.8 ps early, 2 delay buffers
   eco_clock: group north6 74.9 ps late, 3 of 3 delay buffers taken out
   eco_clock: 9 delay buffers added, 10 taken out

The stop columns near the PLL's east side arrive 38 ps after the west
columns on the routed wires, where placement estimates put them within
8 ps, and the register groups spread over 102 ps against 21 ps estimated.
The run of the same step on ``top-route-05``'s route had found the same
pattern (261 to 298 ps and 532 to 602 ps).

The pass then repaired 234 slew violations (82 buffers) and hold (343 delay
cells), and routed 22,240 changed nets again, to three markers between top
wires and ``u_stop4``'s blocked edge. The ECO script stopped on them, so it
now leaves the first pass's markers to the second, which routes their nets
again. The second pass then stopped because it read the marker report as a
Tcl list and lost the escapes of ``east_out_payload\[259\]``. Both were
fixed in ``flow/eco.tcl``, the database of the first pass was kept as its
result, and the second pass ran on the fixed script::

   eco: 5_3_eco ss setup wns -13.3 tns -283.0 hold wns 33.4
   eco: 5_3_eco ff setup wns 149.8 tns 0.0 hold wns 5.0
   eco: 170 nets to route again
   eco: 246 nets of neighbouring cells to route again
   eco: 3 nets with router markers to route again

Hold is met at both corners after the first pass. The setup misses are all
management port inputs into the injector, and their cause is the tree
inside a register group, not the balance between groups::

   clock network delay (propagated)      534.0   (port budget's reference)
   u_cfg_injector/u_response_queue.used[0]/CLK   447.4
   -13.3   slack (VIOLATED)   mgmt_tx_ready -> u_cfg_injector/u_response_queue.used[0]

The group at the west end of the spine holds 1,249 registers of the
injector and the west wrap station, and its tree clocks some of them 87 ps
ahead of the port registers' mean.

The second pass's route was running when this record first landed; its
results, the final layout and the sign-off follow below once they end.
