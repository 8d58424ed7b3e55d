top-route-05: the top on its own reset chains, routed
=====================================================

The top was built again from synthesis with one reset chain for each end of
the die (``top-route-04``), on the stop of ``place-14`` and ``cts-07``, with
the scan enable tree, the spaced V6 and V7 cuts and the HB delay cells for
hold repair. Its clock tree, global route and detailed route ran on the
abstract of the stop after its tree (``build/ring_top/abstract_cts``), so
that they could run beside the stop's own route.

Placement to detailed route
---------------------------

::

   scan: scan_en drives 3217 pins through 193 leaves, 17 branches and 4 trunks
   scan: 18 repeaters from the scan_en port to the trunks
   worst slack max 1.1
   cts: stop flops 552.8 ps, groups 547.9 to 566.7 ps, target 557.0 ps
   cts: 241 delay buffers
   ss setup wns -6.3 tns -30.8 hold wns 27.3 tns 0.0
   ff setup wns 157.2 tns 0.0 hold wns -16.1 tns -97.5

The global route had no overflow and read -56.5 ps at SS (TNS -117.2 ps),
against -115.9 ps with the single reset stage. Its worst paths were the
management inputs into the injector (``mgmt_rx_data[30]``, -56.5 ps, then
-8 ps and less). The detailed route ran 40 passes in 2 h 19 min on six
threads (6,652, 1,692, 1,575, 74, 31, then 1 to 10) and left two markers,
which the ECO routes again::

   route: 2 router markers
   route: 0 nets break antenna rules

Timing on the routed stop
-------------------------

A final layout was made from the routed database without the ECO
(``flow/ring_top/final.tcl`` with ``ROUTE_DB``, in ``build/ring_top_noeco``),
with the stop's GDS of ``route-09`` merged and timed with the routed stop's
views::

   ss setup wns -85.9 tns -4004.1 hold wns -14.8 tns -57.8
   ff setup wns 134.9 tns 0.0 hold wns -33.6 tns -1463.2

The worst setup paths are receive port inputs into the stops, and the worst
hold paths the stops' ring outputs into the east wrap station. Both say that
the top's registers now stand late against the stops' flops::

   rx3_valid -> u_stop1/rx1_valid   reference 550.7 ps, u_stop1/clk 224.8 ps   -85.7 ps
   u_stop3 -> u_wrap_east/mid_payload[383]   (FF)                           -33.6 ps

The tree balanced the registers to a stop pin's estimated arrival (297.3 ps)
plus the abstract's latency (257.9 ps). On the routed parasitics the stop
pins arrive at about 225 ps, and the routed stop's view gives 190.8 to
251.9 ps inside the stop (221.3 ps midway). The abstract had estimated the
stop's clock wires with the kit's 51 ohm/um, while the stop's own tree uses
M5 at about 19 ohm/um, and the top's trunk estimate on M6 was about 70 ps
slower than its routed wires. The flat check of both routed levels reads::

   clock_tree: func ss: 64985 flops, insertion 477.3 to 606.7 ps (limit 595), skew 129.4 ps (limit 100): miss
   clock_tree: func ff: 64985 flops, insertion 338.0 to 425.3 ps (limit 595), skew 87.3 ps (limit 100): pass

with the east wrap station's registers latest and a stop's ingress flops
earliest. In shift mode the flat check now meets setup (+675.4 ps at SS),
because ``scan_en`` has its tree, and misses hold by up to 107.5 ps at SS
on 76 endpoints.

A study of the tree (trial runs from this placement, outside the flow)
measured FF/SS ratios of 0.63 for stacked BUFx4 delay cells, 0.70 to 0.74
for the wire-heavy trunks and 0.72 for the routed stop's own tree, and a
trial that balanced both corners with wire-driving delay cells came within
10.1 ps at SS and 10.6 ps at FF of the abstract, with about 9 mm of added
clock wire. It was not taken into the flow, because the abstract it balanced
to was itself off.

ECO
---

The ECO was started by hand on the routed stop's views
(``STOP_VIEWS=build/ring_stop/views``), since ``make`` would have rebuilt the
tree on them::

   eco: 5_route ss setup wns -63.7 tns -733.4 hold wns -14.8
   eco: 5_route ff setup wns 156.4 tns 0.0 hold wns -33.6

Repair left ``tx*_ready`` into the stops at -6.5 ps of setup at SS and
-6.0 ps of hold at FF (RSZ-0062, RSZ-0064), with 480 hold cells and 105 slew
buffers. Its detailed route was killed by the kernel's out-of-memory handler
25 minutes in (14.9 GB resident), while the four flat timing sessions of
both levels and both sign-off runs were loaded beside it::

   Out of memory: Killed process 17774 (openroad.bin) total-vm:15818200kB, anon-rss:14889408kB

It was not started again in this session.

Sign-off
--------

``signoff run`` on the layout without the ECO (a copy of
``signoff/ring_top.toml`` pointed at ``build/ring_top_noeco``) passed lock,
size, design, structure, equivalence, the RTL check, bench, gatesim,
crossings, coverage, mutants, placement, grid, power, LVS, parasitics and
corners by the time this record was written, and missed these::

   fail setup/func/SS: -0.08736 ns (at least 0), rx1_valid to u_stop0/rx1_valid; 275 of 12000 endpoints miss
   fail hold/func/FF: -0.03357 ns (at least 0), u_cfg_injector/request_word0[23]$_DFFE_PP_/QN to u_wrap_west/next_header[28]$_SDFF_PP0_/SI; 167 of 11998 endpoints miss
   fail hold/shift/SS: -0.084881 ns (at least 0), scan_in[16] to u_cfg_injector/mgmt_tx_data[27]$_SDFFE_PN0P_/SI; 15 of 15233 endpoints miss
   fail slew/func/SS: 442 pins over; worst u_reset_dist/line_ports_open[3]$_DFF_PN0_/SETN 3.111 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_clk

The worst slew is the synchronizer's asynchronous clear, which reaches the
port gate copies at the die's edges with no buffer. Its DRC had ended 18 of
517 windows, with no V6.S.1-2-3 marker; its IR, routing and clock groups had
not ended.

Next
----

* Estimate the stop's clock wires in its early abstract as its own tree
  does, and the top's trunk on the layers it is routed on, or build the
  top's tree on the routed stop's views, as ``make signoff`` does.
* Balance the top's registers at both corners.
* Tighten the stop's own ``tx*_ready`` budget, whose window at the top is
  closed at both corners.
