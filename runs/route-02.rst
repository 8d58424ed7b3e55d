route-02: global routing with the queue halves stacked
======================================================

The queue halves were taken out of their shared channel. Both now stand in MY
against the west edge, one above the other, with their pins facing east into
the open ingress logic, and the group table stands in R0 at the north edge
against the hop column. The stop was built again to its tree (``place-08``,
``cts-02``) and routed globally with the layer adjustments of ``route-01``
(0.30, 0.20, 0.15, 0.05 and 0.05 on M2 to M6).

Result
------

The global route did not converge. After two series of 30 rounds it took the
clock nets' double spacing off and started a third, and it was stopped there
after about 50 minutes. A trial of three rounds on the same database gave the
congestion that the rounds started from::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              344328        154497           44.87%             3 /  0 / 77
   M4              444220        197537           44.47%             4 /  0 / 200
   M5              550726        137383           24.95%             0 /  5 / 176
   M6              442313        207886           47.00%             3 /  0 / 595
   Total          2310794        962064           41.63%            10 /  7 / 1062

The queue channel no longer appears. The overflow, summed in 20 um tiles,
sat over the egress banks and in the north-west corner:

.. list-table::
   :header-rows: 1

   * - Tiles (um)
     - Direction
     - Overflow
   * - x 160 to 180, y 20 to 60
     - horizontal
     - 547
   * - x 0 to 20, y 80 to 100
     - vertical
     - 171
   * - x 60 to 100, y 40 to 100
     - horizontal
     - 169
   * - x 140 to 160, y 40 to 60
     - horizontal
     - 56

Diagnosis
---------

The first suspect was the 560-bit ring bus, which runs on M6 over the banks.
A trial with the ring pins moved up against the north edge, so that fewer ring
wires cross the banks, gave more overflow (1,255), most of it still over the
banks. The nets that cross the back-to-back bank column at x 161.7 to
178.4 um below the banks' top were then counted: 1,168 nets, of which 905
join plain gates on both sides. Global placement had filled the bank
channels with egress logic, and that logic was wired to the rest of the
egress across the macros, where only M5 and M6 are free.

The vertical overflow in the north-west corner lies under the ``rx0`` pins,
which stood above the queue column, so that their wires had to come down in
the 6.5 um of rows above the queues.

Fix
---

* Soft placement blockages cover the two bank channels, so that global
  placement keeps the egress logic above the banks and only repair and
  legalization put cells beside the SRAM pins (``flow/ring_stop/macros.tcl``).
* ``rx0`` is centred at a quarter of the stop's width, over the ingress logic
  east of the queue column.
* The group table moves to the south edge, so that nothing blocks the way
  down from the receive pins.

The run after these changes is ``route-03``.
