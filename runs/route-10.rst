route-10: the stop with tie cells per pin, port buffers and a denser M5 grid
===========================================================================

The stop was built again from synthesis, in a folder of its own, to close the
open items of ``route-09``'s sign-off: a shared tie cell, ring inputs with no
port buffer, one wide clock leaf and the static drop at the egress banks.
Each change answers one finding:

.. list-table::
   :header-rows: 1

   * - Finding on ``route-09``
     - Change
   * - One TIELOx1 drove bit 6 of every egress bank address, 3.07 ns of slew
     - ``hilomap`` without ``-singleton``, one tie cell per pin (714 cells)
   * - 178 ring inputs and both ``scan_in`` ports met logic with no buffer
     - a BUFx2 beside the loads of every input port that still meets logic
       after the scan reorder (561 ports)
   * - 70.3 ps of clock slew at TT on one leaf over 36 x 32 um
     - leaves whose flops span more than 50 um get a second driver (3 split)
   * - 8.8 mV (1.26%) in the channels between the egress banks
     - core M5 straps at 2.7 um, half the M6 pitch
   * - ``tx*_ready`` had no window at the top
     - the stop's budget for it is 420 ps, 40 ps tighter

The M5 strap next to each bank's halo gets no via stack to the rails in the
banks' rows, so cells in those channels were fed from the next strap, 4 um
along the M2 rail. A trial of the grid alone (the floorplan's database with
the grid built again) showed the added straps at 150.97 and 156.37 um with
124 via stacks each in the channel between banks 0 and 2.

Placement to detailed route
---------------------------

::

   place: worst slack max 3.1, hold -10.9 (ideal clocks)
   cts: split 3 wide leaves
   cts: buffered 561 input ports that met logic
   ss setup wns 5.5 tns 0.0 hold wns 17.6 tns 0.0 mean latency 256.2
   ff setup wns 127.7 tns 0.0 hold wns 2.6 tns 0.0 mean latency 170.8
   ss setup wns -36.1 tns -96.5 hold wns 19.4 tns 0.0      (global route)
   route: 0 router markers
   route: 0 nets break antenna rules

The global route had no overflow and 60% utilization. The detailed route
converged in eight passes (17,263, 3,893, 2,811, 90, 12, 11, 11, 0) in
1 h 32 min on six threads, against 14,781 markers in the first pass of
``route-09``. Timed on its extracted parasitics::

   eco: 5_route ss setup wns -46.4 tns -135.4 hold wns 21.4
   eco: 5_route ff setup wns 179.2 tns 0.0 hold wns -6.4

The worst path runs from ``u_egress/u_tx1.land_valid`` to bank 2's read
port (-46.4 ps), then the schedulers' cell index to bank 6 (-18.9 ps).

ECO
---

The first ECO pass repaired 309 slew violations (177 buffers, 162 resized
cells) and 72 hold endpoints (71 buffers), then stopped three times at the
same point of its route::

   [ERROR DRT-1231] Pin u_egress/u_tx1.entry0_data\[59\]$_DFF_P_/SE does not have access point

The flop and every cell in its row and the rows beside it stand exactly as
in the routed database, so no new cell took the pin's access. Padding the
legalization of new cells by one site, which was tried on the second
attempt, did not change it, and neither did a ``pin_access`` run of its own
ahead of the route on the third (the first stop was on the plain script).
Neither was kept. The nearest cell that the ECO added or resized stands
9.8 um away, and the flop's own nets are those of the routed database.

A trial on the routed database with no repair at all, in which the wire of
one small net far from the flop was taken off and the incremental route
run, stopped on the same pin at the same point (70% of the first pass, after
10 min 57 s). Its pin access statistics were those of the detailed route
(444 unique instances, 0 pins without an access point). With the wire of
the pin's own net (``scan_en_leaf_18_15_0``, which the routed database had
left in place) taken off as well, the same trial passed that point with no
error. The router therefore fails on a routed net whose wire meets the pin
on the pin's M2 bar, where its fresh pin access finds no access point. Why
this one pin of the 7,370 scan enable pins that are met the same way is not
known.

The ECO's route now runs in a session of its own (``flow/eco_route.tcl``).
When it stops with DRT-1231, it takes the wire off the named pin's net in the
ECO's unrouted database and ends, and the ECO starts it again, up to four
times. A second route in the same session was tried first and kept the
failed route's 4,158 markers, ending its first pass with 12,125, so it was
stopped.

Sign-off without the ECO
------------------------

The final layout was made from the routed database as it stood
(``5_route.odb`` taken as the ECO's output, as for ``route-08``) and the
whole sign-off ran on it::

   ss setup wns -46.4 tns -2743.6 hold wns 21.4 tns 0.0 mean latency 264.8
   ff setup wns 69.2 tns 0.0 hold wns -6.4 tns -8.7 mean latency 178.2
   SIGNOFF FAIL ring_stop (not signed off): 23 passed; failed: slack, record; open: ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-09`` (ECO in two passes)
     - ``route-10`` (no ECO)
   * - slack
     - pass, +2.3 ps at SS
     - setup -46.4 ps at SS (7 endpoints), hold -6.4 ps at FF (2 SRAM
       write data pins)
   * - slew, SS
     - 57 pins, worst 3.07 ns on the shared tie net
     - 509 pins, worst 468.6 ps (``u_hop/_6687_/Y``), none on a tie net
   * - port buffers
     - 180 ports meet logic
     - pass
   * - clock slew at TT
     - 70.3 ps on 18 pins
     - 67.0 ps on 9 pins of ``u_ingress/u_rx1.g_skid[0]``
   * - static IR drop
     - 1.26% on VDD and VSS
     - VDD within 1%, VSS 1.259% (8.81 mV) at bank 4's macro pin
   * - record
     - pass
     - synthesis now 34,878 cells (714 tie cells), 34,168 recorded
   * - cells, utilization, SLVT (final report)
     - 41,814, 59%, 3.3%
     - 42,644, 60%, 3.0%

Every other check passed, DRC and LVS among them. The slew and slack misses
are what the ECO repairs, so they say nothing yet of this flow. The tie
cells, the port buffers and the grid did what they were meant to: no tie net
and no port is listed, and VDD meets its share. VSS still misses at a
macro's pin, where the macro grid feeds the bank through the M5 straps over
it and single M5 to M6 vias that carry about 0.95 mA each. The remaining
clock slew sits on a skid leaf whose flops span less than the 50 um split
limit.

ECO in three passes and sign-off
--------------------------------

The ECO then ran in three passes, by hand with the committed scripts and
six threads. The first stopped once on the pin above and routed 2,082 nets
with no marker on its second try. The third pass times shift mode::

   eco: 5_route ss setup wns -46.4 tns -135.4 hold wns 21.4      (pass 1 start)
   eco: 5_3_eco ss setup wns -1.4 tns -2.4 hold wns 19.0         (pass 2 start)
   eco: 5_3_eco ff setup wns 175.2 tns 0.0 hold wns 3.2
   eco: 5_4_eco ss setup wns 4252.4 tns 0.0 hold wns 19.7        (pass 3 start, shift mode)
   eco: 5_4_eco ff setup wns 4395.9 tns 0.0 hold wns 1.8

.. list-table::
   :header-rows: 1

   * - Pass
     - Slew repair
     - Setup repair
     - Hold repair
     - Nets routed
     - Markers
   * - 1
     - 309 violations, 177 buffers, 162 cells resized
     - 5 endpoints, 7 cells resized
     - 72 endpoints, 71 buffers
     - 2,082
     - 0
   * - 2
     - 49 violations, 12 buffers, 2 resized
     - 2 endpoints, 3 resized
     - 11 endpoints, 11 buffers
     - 184
     - 0
   * - 3
     - 37 violations found, none repaired
     - none needed
     - 1 endpoint, 1 buffer
     - 11
     - 0

On the second pass's database the flow's constraints read +7.9 ps of setup
at SS (TNS 0) and 19.7 and 1.8 ps of hold at SS and FF. The final layout's
report reads -36.0 ps at SS, all on paths from ``scan_en``, which the flow's
file times at the core clock. The third pass added one delay cell to that
tree for hold in shift mode. Neither sign-off mode times ``scan_en`` at the
core clock (the functional mode holds it at 0, shift mode runs at 10 ns).

The whole sign-off on the final layout, with ``--record``::

   ss setup wns -36.0 tns -2517.5 hold wns 24.6 tns 0.0 mean latency 264.9   (final report, flow file)
   ff setup wns 69.7 tns 0.0 hold wns 9.6 tns 0.0 mean latency 178.3
   SIGNOFF FAIL ring_stop (not signed off): 23 passed; failed: slack, record; open: ir, clocks, electrical

Slack and the record failed only on their pending rows, which nothing
failed under any more, and both rows are removed: setup is met in both
modes at every corner (+7.8 ps at SS) and hold as well (+10.0 ps), and the
record now holds this run's figures (34,878 cells at synthesis, 98.9 mW).
DRC, LVS, routing, equivalence, the RTL check, gatesim, bench, mutants,
coverage, crossings, power and the grid pass.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-10`` without the ECO
     - ``route-10`` after three ECO passes
   * - slack
     - setup -46.4 ps at SS, hold -6.4 ps at FF
     - pass, setup +7.8 ps, hold +10.0 ps
   * - slew, SS
     - 509 pins, worst 468.6 ps
     - 70 pins, worst 382.3 ps at ``scan_en_leaf_4_16_1/A``, all on the
       scan enable tree
   * - clock slew at TT
     - 67.0 ps on 9 pins
     - 67.0 ps on 9 pins
   * - static IR drop
     - VSS 1.259%
     - VSS 1.259%

Every pass read ``STA-1652`` warnings on its parasitics: the scan enable
tree names each buffer's output net after the buffer, and SPEF's ``NET:N``
nodes of such a net were taken for pins of the instance, so 456 nets were
timed without their wires and their slew went unrepaired. The final script
renames them before its extraction, so the sign-off saw their real slew.
The renaming now runs before every extraction and in every ECO pass
(``flow/net_names.tcl``).

Third pass again, with the nets renamed
---------------------------------------

The third pass was run again on the second pass's database with the
committed scripts (456 nets renamed, no STA-1652 warning). It repaired 38
slew violations (1 buffer) and one hold endpoint, and routed 14 nets with
no marker. ``signoff run --only slack,electrical,parasitics,corners,routing,lvs``
on its final layout::

   OPEN  electrical   11 of 13 items passed
   fail slew/func/SS: 39 pins over; worst u_hop/_6548_/A 0.3577 ns (at most 0.32), u_hop/_8347_/Y 0.3516 ns (at most 0.32)
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.007711 hold_slack_ns=0.009201

Slack passes as before (its one failure is the pending row, already
removed). The scan enable tree is off the slew list, and slew now passes at
TT and FF. The 39 pins left at SS are in the hop logic, up to 37.7 ps over.
The DRC, IR, clock and function checks were not run again on this layout.

Third pass again, with driver sizing for slew
---------------------------------------------

``repair_design`` times the nets that it changes without their wires
(``EST-0027``), so a driver whose slew comes from its wire, such as an INVx1
on a ring output port, was never fixed. ``flow/eco_slew.tcl`` now follows it
in every pass: it reads the slew violators at SS and sizes each violator's
driver up one drive step of the same function and Vt, up to four rounds. The
third pass was run again from the second pass's database (renamed nets), six
threads, 42 min::

   rsz: 38 slew violations
   eco_slew: 39 pins over, 37 drivers sized; 0 pins over after one round
   hold: 1 endpoint, 1 buffer
   route: 318 nets, 0 markers
   final (flow file): ss setup -16.4 (scan_en paths at the core clock) hold +24.8
                      ff setup +109.9 hold +10.0

The stop's views (LEF, netlist, SPEF, Liberty at SS, TT and FF, each corner
in a session of its own, SDC of both modes) were written from this final
layout. The whole sign-off then ran with ``--record``; its record in
``runs/signoff.csv`` (setup +7.5 ps, hold +9.2 ps, 6,095.1 um2 of cells,
98.9 mW) is kept, but its verdict and reports were lost with the machine that
ran it, so which checks passed on this layout is not known. The databases
were lost as well; the stop is being built again from synthesis on the
committed flow.

Next
----

* The whole sign-off on the stop built again, with the slew step in every
  pass, and its views for the top.
* Denser M5 straps in the macro grid, or more M5 to M6 vias over the banks.
* A clock-pin slew limit in the tree, rather than a span limit.
