top-eco-02: the third ECO pass, in shift mode, on the routed top
================================================================

The top of ``top-route-06`` had passed through the two ECO passes of the
functional mode and was left with two router markers at ``u_stop4``'s east
edge, hold misses in shift mode from ``scan_in[16]`` (-104.8 ps at SS) and
1.50 ns of slew on ``scan_mode``. Both nets that carry those misses hold one
value in the functional constraints, which were the only ones that the flow
timed. A third pass (``ECO_PASS=3`` of ``flow/eco.tcl``) now reads the
level's shift constraints, and every pass lifts the case analysis of
``scan_mode`` and ``scan_en`` for its slew repair. The pass was run by hand
on the second pass's database (``5_4_eco_failed.odb`` taken as
``5_4_eco.odb``), on ``route-09``'s routed views, with eight threads.

Timing at the start, on the second pass's extracted wires in shift mode::

   eco: 5_4_eco ss setup wns 653.9 tns 0.0 hold wns -91.3
   eco: 5_4_eco ff setup wns 739.9 tns 0.0 hold wns -61.6

First attempt: hold repaired on every path
------------------------------------------

The first attempt repaired slew on 159 nets (6 buffers, ``scan_mode`` among
them) and hold on 269 endpoints with 233 delay cells, then routed 857 nets
with no marker left, the two markers' nets and the 102 nets beside them
included. The final layout lost the functional setup::

   ss setup wns -74.5 tns -3813.8 hold wns 33.4 tns 0.0
   ff setup wns 128.9 tns 0.0 hold wns 10.0 tns 0.0

The worst path starts at ``mgmt_tx_ready``, which had received one
``HB4xp67`` of 105 ps::

   480.0  997.4 v input external delay
   105.1 1104.2 v hold6942/Y (HB4xp67_ASAP7_75t_R)
   ...
   -74.5   slack (VIOLATED)

The line and management ports keep their budgets in shift mode, and their
hold window there is narrower than in the functional mode, because the
shift clock reaches the clock root from its port through about 200 ps of
buffers at FF. The input delay counts from a reference register's clock
arrival, and the common part of the two clock paths is not credited back
(the report's clock reconvergence pessimism is 0.0). At FF the reference
register clocks at 504.9 ps and the injector's register at 571.8 ps in shift
mode, against 326.4 and 364.6 ps in the functional mode. The session of the
third pass sees the shift constraints alone, so it padded those ports with
no regard for their functional setup.

Second attempt: the functional ports left out
---------------------------------------------

The third pass now sets ``set_false_path -hold`` from every input and to
every output other than the scan ports, in its own session and for its hold
repair only, so that it pads the scan paths and nothing that the functional
mode times. It repaired hold on 47 endpoints with 12 delay cells and routed
196 nets::

   eco: 13 nets to route again
   eco: 62 nets of neighbouring cells to route again
   eco: 1 nets with router markers and 102 nets beside them to route again
   eco: 196 nets to route
   eco: 0 router markers

The two markers at ``u_stop4``'s edge are gone, with the nets beside them
routed again. The final layout (``flow/ring_top/final.tcl`` on this pass's
database, on ``route-09``'s views and GDS)::

   ss setup wns 15.9 tns 0.0 hold wns 33.4 tns 0.0
   ff setup wns 169.2 tns 0.0 hold wns -7.6 tns -30.9

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-06`` (two passes)
     - first try of the third pass
     - third pass, functional ports left out
   * - setup at SS (flow)
     - +13.9 ps
     - -74.5 ps (TNS -3,813.8)
     - +15.9 ps
   * - hold at FF (flow)
     - -7.3 ps
     - +10.0 ps
     - -7.6 ps
   * - router markers
     - 2
     - 0
     - 0
   * - shift hold at SS (sign-off)
     - -104.8 ps from ``scan_in[16]``
     - not signed off
     - met
   * - shift hold at FF (sign-off)
     - -72.1 ps on 253 endpoints
     - not signed off
     - -30.9 ps on 226 endpoints, ``tx*_ready`` into the stops

Sign-off
--------

``signoff run`` with ``stop_views`` pointed at ``route-09``'s routed views,
in two runs (the timing checks with ``--record``, and the layout checks)::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        33 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   fail hold/func/FF: -0.007577 ns (at least 0), tx5_ready to u_stop2/tx1_ready; 8 of 11998 endpoints miss
   fail hold/shift/TT: -0.011209 ns (at least 0), tx9_ready to u_stop4/tx1_ready; 10 of 15233 endpoints miss
   fail hold/shift/FF: -0.030889 ns (at least 0), tx5_ready to u_stop2/tx1_ready; 226 of 15233 endpoints miss
   fail slew/func/SS: 235 pins over; worst scan_en_leaf_0_2_3/A 0.611 ns (at most 0.32)

   PASS  placement    4 of 4 items passed
   PASS  grid         9 of 9 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  routing      6 of 7 items passed
   fail pending/*: nothing fails under the pending row ring_top:routing: remove the row

Setup passes in both modes at every corner, and so do the clock, SDC and
exception checks. The routing check's only failure was its pending row,
which is removed. The timing run's ``--record`` renewed the top's rows in
``runs/signoff.csv`` (hold -0.030889 ns, setup +0.016183 ns).

The shift-mode hold misses are the shared ports of the first attempt, now
left unpadded: the functional FF hold on ``tx*_ready`` needs the stop of
``route-10`` (40 ps more room), and in shift mode those ports lose a further
23 to 29 ps to the uncredited common clock path through the shift clock's
input buffers. The slew misses are the scan enable leaves, whose nets the
ECO timed without their wires (see ``route-10.rst``, STA-1652).
``scan_mode`` is no longer listed.

Not run on this layout: DRC, IR, power, the function checks, and the
project's flat timing, clock tree and scan shift checks.
