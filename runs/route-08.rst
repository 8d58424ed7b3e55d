route-08: the ring stages in bit slices
=======================================

Runs ``route-03`` to ``route-07`` had shown that the global route overflowed
where the ring input, the insert path and the egress write path met the west
edge of the hop's placement region. The region kept every other cell out,
the hop filled it to 20%, and the strong pull of the 560 ring pins drew the
hop's own registers to the region's edges.

The region was replaced by a placement of the two ring stages alone
(``flow/ring_stop/hop_stages.tcl``). Each stage A register is placed in the
row of its ``ring_in`` pin and each stage B register in the row of its
``ring_out`` pin, in three lanes 3 um apart on either side of the column's
centre, and held fixed during global placement only. Every other cell,
including the rest of the hop, is placed freely::

   hop: 564 stage A and 558 stage B registers placed from 93.8 and 110.8 um, 2 constant ring outputs

The two outputs counted as constant are the header's spare bit, which is
tied low, and the busy bit, which leaves its register through an inverter and
a buffer (it also drives the stop's own busy signal), one cell more than the
placement script traces. The placer put that register in the column as well.
The 564 stage A registers include the five copies of the slot number that
the refused-slot lists read.

Global route
------------

A global route of three rounds (``grt_quick.tcl`` on a scratch copy, outside
the flow) compared the placements before any repair:

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow after three rounds
   * - ``place-11`` global placement (hop region)
     - 1,656
   * - ``place-14`` global placement (stages in bit slices)
     - 37
   * - ``place-14`` after repair and legalization
     - 52

The flow's own global route of ``cts-07`` then converged with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              344447        155638           45.18%             0 /  0 /  0
   M3              529027        252560           47.74%             0 /  0 /  0
   M4              444145        177039           39.86%             0 /  0 /  0
   M5              550725        109360           19.86%             0 /  0 /  0
   M6              442313        213292           48.22%             0 /  0 /  0
   Total          2310657        907889           39.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 600869 um

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Hold SS / FF (ps)
     - SS flop latency min / mean / max (ps)
   * - ``place-14`` (ideal clocks)
     - +3.1 / 0
     - -10.8 (before hold repair)
     - not built
   * - ``cts-07``
     - +4.4 / 0
     - +9.5 / +8.9
     - 215.9 / 258.6 / 295.4
   * - ``route-08`` global route
     - -7.9 / -22.3
     - +6.4 / +1.3
     - as ``cts-07``

The flops now spread over 79.5 ps at SS, against 109 to 151 ps with the hop
region (``cts-04``, ``cts-05``), because stages A and B stand 17 um apart in
the same rows and the tree clocks them from neighbouring leaves. Hold repair
placed 1,248 delay cells (535 in ``cts-04``). Utilization was 56.1% after
placement and 59% after the tree and repair.

A second global placement of the same inputs on four threads instead of two
gave every instance the same place and master.

The placed stop (``runs/ring_stop_place.png``) shows the two stages as
vertical bars either side of the centre, with the ingress, egress and
control logic spread evenly between the macros.

Detailed route
--------------

The detailed route (``make stop-route``, six threads) converged in six
passes and 1 h 12 min, with no marker and no antenna violation::

   pass           0       1      2     3    4    5
   violations  14,781   2,222  1,658   49    7    0

   Total wire length = 528207 um.
   Total number of vias = 480431.
   route: 0 router markers
   route: 0 nets break antenna rules

M2 carried 79,411 um, M3 149,447 um, M4 116,403 um, M5 62,442 um and M6
120,501 um, and nothing was routed above M6.

ECO and final layout
--------------------

On the extracted parasitics of the routed stop, before any ECO::

   eco: start ss setup wns -21.3 tns -99.6 hold wns -0.1
   eco: start ff setup wns 190.2 tns 0.0 hold wns 1.6

The worst paths ran from the egress schedulers' cell index to the bank read
addresses (-21.3 ps) and from the transmit ports' bank selects to their data
registers (-14.4 ps).

The first ECO stopped five minutes into its route with DRT-1231 on
``u_egress/u_links.entry_next[6]/SE``, a pin of a cell beside a new buffer
whose net no repair had touched. With the nets of the neighbouring cells
routed again as well (704 changed and 1,955 neighbouring nets), the ECO's
route converged to no marker in five passes (10,749, 504, 298, then 0). Its
final layout, however, ended at -170.1 ps of setup (TNS -2,366.8 ps) at SS::

   u_egress/_14784_/Y (INVx1_ASAP7_75t_R)        24.1 fF   151.6 ps
   u_egress/wire8303/Y (HB1xp67_ASAP7_75t_L)     12.3 fF   193.6 ps
   -170.1   slack (VIOLATED)   u_egress/u_tx1.land_bank[0] -> u_egress/tx1_data[4]

Slew repair had placed an HB1xp67 delay cell as a repeater on a long egress
wire, because the ECO freed the delay cells before it. They are now freed
for hold repair alone (``flow/eco.tcl``). That ECO has not been run again.

The final layout, GDS, parasitics and views of the stop were therefore made
from the routed database without the ECO (``5_route.odb`` taken as the ECO's
output, in a folder of its own), and the sign-off ran on them:

.. list-table::
   :header-rows: 1

   * - Figure (final layout, SS unless named)
     - Value
   * - Setup WNS / TNS
     - -21.3 / -112.5 ps
   * - Hold WNS, SS / FF
     - +6.8 / +1.6 ps
   * - Flop clock latency min / mean / max
     - 209.6 / 256.8 / 297.3 ps (87.7 ps spread)
   * - Cells (fillers left out)
     - 41,502: 36.5% LVT, 60.3% RVT, 3.1% SLVT
   * - Utilization after routing
     - 59%

The final stage renamed 450 nets that shared their scan enable buffer's
name, which had stopped the sign-off's netlist reader (Yosys) on the first
attempt.
