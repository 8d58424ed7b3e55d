route-01: global routing of the placed stop
===========================================

Global routing was tried on the placed databases before the clock tree, with
signals on M2 to M6, to judge the layer adjustments and the floorplan
before any detailed routing. Each trial ran ``global_route`` with
``-allow_congestion`` and two rounds of congestion repair, unless stated.
Overflow is the router's total over all layers.

Congestion
----------

On ``place-04`` (plan outline, 69%) with adjustments of 0.50, 0.35, 0.30,
0.20 and 0.20 on M2 to M6, overflow was 20,068. On ``place-06`` (372 rows,
57%) it was 16,054::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              356715        211669           59.34%             4 /  1 / 4476
   M5              451836        180529           39.95%             1 /  7 / 6265
   M6              388403        250111           64.39%             5 /  0 / 1320
   Total          1873071        980938           52.37%            14 / 16 / 16054

The overflow, summed in 10 um tiles from the congestion report, sat in two
places: over the two queue SRAMs and their channel (x 0 to 70 um,
y 30 to 50 um, mostly vertical), and over the egress banks (x 130 to 180 um,
mostly horizontal). The macros block M1 to M4, so only M5 and M6 cross them,
and those carry the ring buses, the SRAM pin escapes and the straps.

Layer adjustments
-----------------

The adjustments were set from that map: M5 and M6 keep almost all their
tracks, and M2 and M3 keep a reserve for pin access in the flop rows.

.. list-table::
   :header-rows: 1

   * - Trial
     - M2 / M3 / M4 / M5 / M6
     - Rounds
     - Overflow
   * - as placed
     - 0.50 / 0.35 / 0.30 / 0.20 / 0.20
     - 2
     - 16,054
   * - platform default
     - 0.25 on every layer
     - 2
     - 14,737
   * - chosen
     - 0.30 / 0.20 / 0.15 / 0.05 / 0.05
     - 2
     - 4,430
   * - chosen
     - 0.30 / 0.20 / 0.15 / 0.05 / 0.05
     - 40
     - 38

After 40 rounds (44 minutes) the 38 tiles left were all in the queue
channel between the two ``fakeram7_64x256`` (x 34 to 51 um, y 32 to 47 um),
on the nets of the queue's write beats::

   Vertical 1 34.7700 32.4900 net:u_ingress/_00939_ net:u_ingress/_00967_ ... net:u_ingress/u_queue.g_beat\[2\].write_beat\[43\]

About 1,000 SRAM pins face that 16.2 um channel, while it has about 450 M3
and 340 M5 tracks. The channel is also where the hold buffers of the SRAM
inputs go, and the clock tree step put 8,234 hold buffers into the stop.

After the clock tree
--------------------

The step was then run on ``4_cts.odb`` with the channel given every track
above M2 by a region adjustment. The router printed::

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65535
   M4         Horizontal     532950       5818008        -991.66%

The region touched the macros' edges, where M4 has no capacity, and the
adjustment there wrapped to an unbounded capacity, so that run was
stopped. It had also not cleared its overflow after 30 rounds (about
40 minutes) and had started a second series with the clock nets' double
spacing taken off (``GRT-0273``). The region now covers M3 and M5 only and
stays 1 um inside the macros, and the resource table is plausible again::

   M3         Vertical       694769        527163          24.12%
   M4         Horizontal     532950        444277          16.64%
   M5         Vertical       613675        549573          10.45%

The global step writes its overflow to ``grt_overflow.rpt``, and the
detailed step refuses to start on any overflow. With the corrected region,
the global route of ``4_cts.odb`` had not cleared its overflow after its
30 rounds (about 75 minutes), took the clock nets' double spacing off
(``GRT-0273``) and started a second series. It did not converge, so it was
stopped before writing a database, and no overflow figure after the clock
tree is available.

Not run
-------

Detailed routing has not been started. The residual congestion is a
floorplan matter: the queue channel should be widened, or the queue SRAMs'
pins split between two channels, before the outline is frozen.

The final layout, the GDS, the hand-off views and the sign-off run were not
reached, so no sign-off verdict exists for the stop. ``final.tcl`` and the
abstract step of ``views.tcl`` were run once on a copy of ``4_cts.odb`` in a
scratch folder to try their commands: 218,366 filler cells were placed, the
GDS streamed with the three macros left empty as allowed, and the abstract
LEF carried VDD and VSS on M6. Extraction and the Liberty models need a
routed database and were not tried.
