route-11: the stop rebuilt with wider leaf splits and the macro grid at half pitch
==================================================================================

The stop was built again from synthesis on six threads at commit 8e8646c,
whose stop files match b2595b1, after the machine that held ``route-10``
was replaced. Two changes came with it. Clock leaves whose flops span more
than 30 um are cut into one group per 30 um, where ``route-10`` split them
in two above 50 um. The macro grid's M5 straps stand at half the M6 pitch,
as in the core grid, to feed the egress banks' macro pins through more
M5 to M6 vias.

Stages
------

The CTS step split 17 leaves, among them u_rx1's skid leaves into three
groups each. Every stage from placement to the final layout ran in about
2.2 hours, of which the detailed route took 35 minutes. The figures are
from the flow's reports (SS unless named)::

   place   wns +21.6 tns 0.0 hold -11.3 (ideal clocks)
   cts     ss setup +2.3 hold +28.0, ff hold +8.0, mean latency 255.8 ps
   grt     ss setup -91.6 tns -122.8, ff hold -12.7, no overflow
   route   0 markers; extracted ss setup -96.0 tns -422.8, ff hold -6.1
   eco 1   284 hold buffers, one DRT-1231 stop passed, 0 markers
   eco 2   start ss +0.7, ff hold +7.9; 8 slew buffers, 1 hold buffer, 0 markers
   eco 3   1 hold buffer, 12 nets routed, 0 markers
   final   ss setup -14.1 tns -41.8 hold +34.4, ff setup +113.4 hold +10.2

The worst path before the ECO runs from u_tx1's ``land_valid`` to bank 6's
read address (-96.0 ps); the first pass repaired it.

Sign-off
--------

``signoff run signoff/ring_stop.toml -j 6 --record`` took 18 minutes::

   SIGNOFF FAIL ring_stop (not signed off): 23 passed; failed: ir, slack, electrical; open: clocks

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-10`` (third pass with the slew step)
     - ``route-11``
   * - setup
     - +7.5 ps
     - -14.7 ps at SS in the functional mode, 4 endpoints, ``ring_in_header[30]``
       to ``u_hop/a_header[30]``
   * - hold
     - +9.2 ps
     - +10.2 ps
   * - slew, capacitance
     - verdict lost
     - pass (the pending row now fails the check only because nothing
       fails under it)
   * - static IR drop
     - VSS 1.259%
     - VDD 0.703%, VSS 0.710% (pending row to be removed)
   * - clock slew at TT
     - 67.0 ps on 9 pins
     - 65.0 ps on 15 pins, ``u_rx1.g_skid[0].data[39]``
   * - port skew at SS
     - not read
     - 43.5 ps against 44.4 ps
   * - DRC, LVS, routing, grid, placement, macros
     - pass
     - pass
   * - cell area, power, wire
     - 6,095.1 um2, 98.9 mW, 544,842 um
     - 6,216.2 um2, 99.8 mW, 548,057 um

The final report counts 44,047 cells, taps included (3.1% SLVT). The
size check counts 31,546 cells with buffers and ties aside.

Causes and fixes
----------------

The clock slew is not a wide leaf. The failing leaf holds 9 flops within
15 um of each other, but the tree builder left its BUFx24 at its place in
the H-tree, 65 um away, with a dummy load beside it. The clock tree step
now moves a leaf buffer that stands over 20 um from the centre of its
flops, with its dummy loads, to that centre (commit 649c834).

The setup miss comes from a hold buffer. The ECO's first pass padded the
port path with an HB4xp67 at the port, and it drove 13.2 fF across half the
stop (231 ps, 310 ps of slew), because the pass times its new nets without
wires. After the second pass the path read +0.8 ps; the final layout's port
budgets count from a reference register 15 ps later, which left -14.7 ps.
Each pass now moves a new hold buffer beside its loads when they lie over 10
um away (commit 9ed4f8b).

Both fixes go into ``route-12``. The layout and views of this run serve the
top's build (``top-route-07``).
