Runs
====

Each run of the stop partition that decided something has a record here. The
figures are at the slow corner (SS) with 5% OCV, 30 ps setup uncertainty and
ideal clocks after placement, from ``report_worst_slack`` and ``report_tns``
on the flow's constraints. Hold is the worst hold slack over both corners
before the clock tree, with ideal clocks. Utilization counts standard cells,
taps and macros over the core. Rows from the clock tree on are timed with
propagated clocks, and their hold is after hold repair. Overflow is the
global router's total. DRC is the detailed router's marker count, where
a run reached it. Rows of a detailed route are timed on its extracted
parasitics before the ECO. The SRAM views are typical only,
so every figure that involves a macro's timing rests on them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells at synthesis
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - ``place-01``
     - detailed placement
     - 34,903
     - 186.30 x 93.15
     - -41.3
     - -4,377
     - -11.8
     - not run
     - not run
     - 68.1%
   * - ``place-02``
     - detailed placement
     - 35,679
     - 186.30 x 93.15
     - -33.8
     - -2,648
     - -11.6
     - not run
     - not run
     - 68.1%
   * - ``place-03``
     - stopped in timing repair
     - 35,679 less 2,622 buffers
     - 205.20 x 102.60
     - -102.6
     - -282,058
     - -11.7
     - not run
     - not run
     - 57%
   * - ``place-04``
     - detailed placement
     - 35,400
     - 186.30 x 93.15
     - -71.3
     - -15,890
     - -11.6
     - not run
     - not run
     - 69%
   * - ``place-05``
     - detailed placement
     - 35,227
     - 205.20 x 102.60
     - -44.1
     - -30,077
     - -11.8
     - not run
     - not run
     - 57%
   * - ``place-06``
     - detailed placement
     - 35,255
     - 205.20 x 102.60
     - +6.8
     - 0
     - -11.7
     - not run
     - not run
     - 57.2%
   * - ``place-07``
     - detailed placement
     - 35,216
     - 186.30 x 93.15
     - +8.0
     - 0
     - -11.2
     - not run
     - not run
     - 69%
   * - ``top-place-01`` (top)
     - detailed placement
     - 10,839
     - 806.11 x 262.71
     - -29.9
     - -95.3
     - -44.8
     - not run
     - not run
     - 68%
   * - ``top-place-02`` (top)
     - detailed placement
     - 10,863
     - 882.14 x 280.80
     - +5.5
     - 0
     - -47.4
     - not run
     - not run
     - 70%
   * - ``top-cts-01`` (top)
     - clock tree and repair
     - 10,863
     - 882.14 x 280.80
     - -31.1
     - -1,007.6
     - -81.2
     - not run
     - not run
     - 70%
   * - ``top-route-01`` (top)
     - global route (detailed route not finished)
     - 10,863
     - 882.14 x 280.80
     - -291.3
     - -5,570.1
     - -67.4
     - 0
     - not run
     - 70%
   * - ``top-place-03`` (top)
     - detailed placement, lockup latches on the top's chains
     - 10,863
     - 882.14 x 280.80
     - +4.8
     - 0
     - -46.7
     - not run
     - not run
     - 70%
   * - ``top-cts-02`` (top)
     - SLVT clock tree and repair
     - 10,863
     - 882.14 x 280.80
     - +1.2
     - 0
     - -15.5
     - not run
     - not run
     - 70%
   * - ``top-route-02`` (top)
     - global route, placed again on the abstract of ``place-09``
     - 10,863
     - 882.14 x 280.80
     - -191.8
     - -1,471.5
     - -54.0
     - 0
     - not run
     - 70%
   * - ``top-route-03`` (top)
     - detailed route, 2 markers left, on the abstract of ``cts-04``
     - 10,863
     - 882.14 x 280.80
     - -86.4
     - -7,318.9
     - -19.8
     - 0
     - 2
     - 70%
   * - ``top-route-04`` (top)
     - global route, stopped (reset from the die's centre), on the abstract of ``cts-07``
     - 10,863
     - 882.14 x 280.80
     - -115.9
     - -6,860.1
     - -13.5
     - 0
     - not run
     - 70%
   * - ``top-route-05`` (top)
     - detailed route, 2 markers left, on the abstract of ``cts-07``
     - 10,869
     - 882.14 x 280.80
     - -56.5 (global route)
     - -117.2
     - -19.4
     - 0
     - 2
     - 70%
   * - ``top-route-06`` (top)
     - final layout from the second ECO pass's database, on the routed views of ``route-09``
     - 10,943
     - 882.14 x 280.80
     - +13.9 (extracted)
     - 0.0
     - -7.3
     - 0
     - 2
     - 70%
   * - ``top-eco-02`` (top)
     - final layout after a third ECO pass in shift mode on ``top-route-06``
     - 10,943
     - 882.14 x 280.80
     - +15.9 (extracted)
     - 0.0
     - -7.6
     - 0
     - 0
     - 70%
   * - ``top-eco-03`` (top)
     - second ECO pass on ``top-eco-02``'s layout with the views of ``route-10``'s last pass; cut off before its third pass
     - 10,943
     - 882.14 x 280.80
     - +0.6 (extracted, at the start)
     - not read
     - -30.6 (after the pass's hold repair, flow file)
     - not read
     - not read
     - 70%
   * - ``cts-01``
     - clock tree and repair, on ``place-06``
     - 35,255
     - 205.20 x 102.60
     - -4.7
     - -31.6
     - +1.1
     - not run
     - not run
     - 63%
   * - ``route-01``
     - global route on ``place-06``, before the tree
     - 35,255
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 38
     - not run
     - 57%
   * - ``place-08``
     - detailed placement, depth 64, queues stacked
     - 34,180
     - 205.20 x 102.60
     - +3.0
     - 0
     - -11.9
     - not run
     - not run
     - 57.0%
   * - ``cts-02``
     - clock tree and repair, on ``place-08``
     - 34,180
     - 205.20 x 102.60
     - +0.6
     - 0
     - +7.1
     - not run
     - not run
     - 60%
   * - ``route-02``
     - global route on ``cts-02``, stopped in its third series
     - 34,180
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 1,062 after 3 rounds
     - not run
     - 60%
   * - ``place-09``
     - detailed placement, bank channels blocked, ``rx0`` moved
     - 34,180
     - 205.20 x 102.60
     - +4.9
     - 0
     - -10.2
     - not run
     - not run
     - 57.0%
   * - ``cts-03``
     - clock tree and two repair rounds, on ``place-09``
     - 34,180
     - 205.20 x 102.60
     - +0.2
     - 0
     - +7.4
     - not run
     - not run
     - 60%
   * - ``route-03``
     - global route on ``cts-03``
     - 34,180
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 4,173
     - not run
     - 60%
   * - ``place-10``
     - detailed placement, target density 0.55
     - 34,180
     - 205.20 x 102.60
     - +5.1
     - 0
     - -10.0
     - not run
     - not run
     - 57.0%
   * - ``route-04``
     - global route on the tree of ``place-10``
     - 34,180
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 1,959
     - not run
     - 60%
   * - ``place-11``
     - detailed placement, no ring port buffers
     - 34,180
     - 205.20 x 102.60
     - +4.2
     - 0
     - -10.0
     - not run
     - not run
     - 56.5%
   * - ``cts-04``
     - clock tree and two repair rounds, on ``place-11``
     - 34,180
     - 205.20 x 102.60
     - -1.5
     - -5.6
     - +5.5
     - not run
     - not run
     - 60%
   * - ``route-05``
     - global route on ``cts-04``
     - 34,180
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 1,352
     - not run
     - 60%
   * - ``place-12``
     - detailed placement, group table at the north edge
     - 34,180
     - 205.20 x 102.60
     - +2.7
     - 0
     - -11.5
     - not run
     - not run
     - 56.6%
   * - ``cts-05``
     - clock tree and two repair rounds, on ``place-12``
     - 34,180
     - 205.20 x 102.60
     - +1.6
     - 0
     - +7.9
     - not run
     - not run
     - 59%
   * - ``route-06``
     - global route on ``cts-05``
     - 34,180
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 2,827
     - not run
     - 59%
   * - ``place-13``
     - detailed placement, hop feeders in the hop column
     - 34,180
     - 205.20 x 102.60
     - +0.6
     - 0
     - -11.6
     - not run
     - not run
     - 56.5%
   * - ``cts-06``
     - clock tree and two repair rounds, on ``place-13``
     - 34,180
     - 205.20 x 102.60
     - +2.7
     - 0
     - +8.2
     - not run
     - not run
     - 59%
   * - ``route-07``
     - global route on ``cts-06``
     - 34,180
     - 205.20 x 102.60
     - not timed
     - not timed
     - not timed
     - 12,816
     - not run
     - 59%
   * - ``place-14``
     - detailed placement, stages in bit slices
     - 34,180
     - 205.20 x 102.60
     - +3.1
     - 0
     - -10.8
     - not run
     - not run
     - 56.1%
   * - ``cts-07``
     - clock tree on ``place-14``
     - 34,180
     - 205.20 x 102.60
     - +4.4
     - 0
     - +8.9
     - not run
     - not run
     - 59%
   * - ``route-08``
     - detailed route on ``cts-07``
     - 34,180
     - 205.20 x 102.60
     - -21.3 (extracted)
     - -99.6
     - -0.1
     - 0
     - 0
     - 59%
   * - ``route-09``
     - final layout after two ECO passes, on ``cts-07``
     - 34,180
     - 205.20 x 102.60
     - +2.3 (extracted)
     - 0.0
     - +10.1
     - 0
     - 0
     - 59%
   * - ``route-10``
     - detailed route; first ECO pass stopped (DRT-1231); final layout without the ECO
     - 34,878
     - 205.20 x 102.60
     - -46.4 (extracted)
     - -135.4
     - -6.4
     - 0
     - 0
     - 60%
   * - ``route-10`` ECO
     - final layout after three ECO passes (the first routed on its second try)
     - 34,878
     - 205.20 x 102.60
     - +7.9 (extracted, after the second pass)
     - 0.0
     - +1.8
     - 0
     - 0
     - 60%
   * - ``route-10`` third pass again
     - third ECO pass again on renamed nets with driver sizing for slew, final layout and views
     - 34,878
     - 205.20 x 102.60
     - +7.5 (sign-off record)
     - 0.0
     - +9.2 (sign-off record)
     - 0
     - 0
     - 60%
   * - ``route-11``
     - rebuilt from synthesis, leaves cut per 30 um, macro grid at half pitch; three ECO passes, final layout and views
     - 34,878
     - 205.20 x 102.60
     - -14.7 (sign-off)
     - -39.6 (sign-off, 4 endpoints)
     - +10.2 (sign-off)
     - 0
     - 0
     - 60%
   * - ``route-12``
     - leaf buffers at their flops, hold buffers beside their loads; three ECO passes, final layout and views
     - 34,878
     - 205.20 x 102.60
     - -5.1 (sign-off)
     - -21.7 (sign-off, 14 endpoints)
     - +10.1 (sign-off)
     - 0
     - 0
     - 60%
   * - ``route-13``
     - ECO passes again on ``route-12``'s route, port repeater; final layout and views
     - 34,878
     - 205.20 x 102.60
     - -12.4 (flow file, final)
     - -28.1 (flow file, final)
     - +8.5 (flow file, FF)
     - 0
     - 0
     - 60%
   * - ``route-14``
     - ECO passes again with a setup margin and faster delay cells; final layout and views
     - 34,878
     - 205.20 x 102.60
     - -1.7 (sign-off)
     - -1.7 (sign-off, 1 endpoint)
     - +10.0 (sign-off)
     - 0
     - 0
     - 60%
   * - ``route-15``
     - first ECO pass with the tree step's far hold buffers moved; stopped in incremental global route
     - 34,878
     - 205.20 x 102.60
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 60%
   * - ``route-16``
     - ECO passes again, far hold buffers moved only near a setup miss; final layout and views
     - 34,878
     - 205.20 x 102.60
     - -3.2 (sign-off)
     - -3.2 (sign-off, 1 endpoint)
     - +9.7 (sign-off)
     - 0
     - 0
     - 60%
   * - ``route-17``
     - ECO passes again with port budgets 20 ps longer for repair; final layout, views and full sign-off
     - 34,878
     - 205.20 x 102.60
     - -2.3 (sign-off)
     - -2.3 (sign-off, 1 endpoint)
     - +10.1 (sign-off)
     - 0
     - 0
     - 60%
   * - ``route-18``
     - ECO with a 25 ps setup margin; final layout, views and full sign-off (SIGNOFF PASS)
     - 34,878
     - 205.20 x 102.60
     - +9.3 (sign-off)
     - 0.0
     - +10.0 (sign-off)
     - 0
     - 0
     - 60%
   * - ``top-route-07`` (top)
     - on ``route-11``'s views with ring output buffers; three ECO passes and final layout
     - 10,943
     - 882.14 x 280.80
     - +6.2 (flow file, after the third pass)
     - 0.0
     - -0.8 (flow file, FF)
     - 0
     - 0
     - 70%
   * - ``top-route-08`` (top)
     - on ``route-12``'s views, clock leaves and a shift clock chain; three ECO passes and final layout
     - 10,943
     - 882.14 x 280.80
     - +11.6 (sign-off)
     - 0.0
     - -19.8 (sign-off, shift mode, FF)
     - 0
     - 0
     - 70%
   * - ``top-route-09`` (top)
     - on ``route-14``'s views; first ECO pass stopped on a renamed marker net
     - 10,943
     - 882.14 x 280.80
     - -25.2 (extracted route)
     - -765.6 (extracted route)
     - -4.2 (extracted route, FF)
     - 0
     - 3
     - 70%
   * - ``top-route-10`` (top)
     - M7 straps at half pitch; detailed route stuck at 61 violations, stopped out of memory
     - 10,943
     - 882.14 x 280.80
     - -184.6 (global route)
     - -1817.7 (global route)
     - -6.7 (global route, FF)
     - 0
     - 61
     - 70%
   * - ``top-route-11`` (top)
     - on ``route-14``'s views with the PLL's straps and bounded port pads; three ECO passes, final layout and sign-off
     - 10,943
     - 882.14 x 280.80
     - +7.8 (flow file, final)
     - 0.0
     - -5.6 (sign-off, shift mode, FF)
     - 0
     - 1 (M9.W.5) and 1 router marker
     - 70%
   * - ``top-route-12`` (top)
     - on ``route-18``'s views with the PLL bands and ``scan_clk`` from the north; three ECO passes, final layout, sign-off and flat checks
     - 10,943
     - 882.14 x 280.80
     - +15.3 (sign-off)
     - 0.0
     - +10.0 (sign-off, both modes, FF)
     - 0
     - 0
     - 70%
   * - ``top-route-13`` (top)
     - a second M8 strap per net; three ECO passes, final layout, timing and IR sign-off
     - 10,943
     - 882.14 x 280.80
     - +30.9 (sign-off)
     - 0.0
     - +2.8 (sign-off, shift mode, FF)
     - 0
     - 0
     - 70%
   * - ``top-route-14`` (top)
     - one shared delay chain at the clock root; three ECO passes, final layout, full sign-off and flat checks
     - 10,943
     - 882.14 x 280.80
     - +17.4 (sign-off); flat -8.8
     - 0.0; flat -17.5
     - +2.8 (sign-off, shift mode, FF)
     - 0
     - 0
     - 70%
   * - ``top-route-15`` (top)
     - ``top-route-14`` with a VSS strap at each wrap station's inner row end; detailed route stopped
     - 10,943
     - 882.14 x 280.80
     -
     -
     -
     - 0
     - 64 (10th iteration)
     - 70%
   * - ``route-19``
     - ``route-18`` rebuilt from an empty build folder on a new machine; final layout, views and full sign-off (SIGNOFF PASS)
     - 34,878
     - 205.20 x 102.60
     - +9.3 (sign-off)
     - 0.0
     - +10.0 (sign-off)
     - 0
     - 0
     - 60%
   * - ``top-route-16`` (top)
     - the grid sized for the stops' current, on ``route-19``'s views; three ECO passes, final layout, sign-off and flat checks
     - 10,943
     - 882.14 x 280.80
     - +17.7 (sign-off); flat -9.2
     - 0.0; flat -17.7
     - +1.2 (sign-off, shift mode, FF)
     - 0
     - 0
     - 70%
   * - ``route-20``
     - ``route-18`` rebuilt from an empty build folder on another new machine; final layout, views and full sign-off (SIGNOFF PASS)
     - 34,878
     - 205.20 x 102.60
     - +9.3 (sign-off)
     - 0.0
     - +10.0 (sign-off)
     - 0
     - 0
     - 60%
   * - ``top-route-17`` (top)
     - ports against ``core_clk_out`` at its pin, reference domain on chain 16, keep-out vias removed, stop tree spacing; on ``route-20``'s views; final layout, sign-off and flat checks
     - 10,934
     - 882.14 x 280.80
     - +29.7 (sign-off); flat -15.2
     - 0.0; flat -28.4
     - +2.4 (sign-off, shift mode, FF); flat -2.4
     - 0
     - 0 (DRC check clean)
     - 70%
   * - ``top-eco-04`` (top)
     - ``top-route-17``'s routed top with the stop tree balanced and stop-pin hold padded by threshold voltage; final layout, full sign-off (SIGNOFF PASS) and flat checks
     - 10,934
     - 882.14 x 280.80
     - +37.8 (sign-off); flat -7.0
     - 0.0; flat -21.4
     - +2.4 (sign-off, shift mode, FF); flat +1.7
     - 0
     - 0 (DRC check clean)
     - 70%

Records:

* ``bringup.rst``: faults of the flow found before the RTL landed.
* ``place-01.rst``: first placement, the reset tree and the outline.
* ``place-03.rst``: two failed attempts at the reset and scan enable trees.
* ``place-04.rst``: the scan enable tree and the derived outline.
* ``top-place-01.rst``: first placement of the top on the stop's early abstract.
* ``top-place-02.rst``: the top on the stop's derived outline, with a copy of
  the port gate beside each group of ports.
* ``top-cts-01.rst``: the top's clock tree, balanced to the stops' flops.
* ``top-route-01.rst``: global routing of the top and the start of its
  detailed route.
* ``place-06.rst``: placed timing met, worst paths and checks.
* ``cts-01.rst``: the stop's clock tree, its latency and the hold repair.
* ``route-01.rst``: global routing, the layer adjustments and the queue
  channel.
* ``cts-02.rst``: SLVT trees, the SRAM clocks one stage ahead, chains
  stitched again by clock leaf, and hold buffers from 8,283 to 209.
* ``route-02.rst``: the stacked queues, and the egress logic in the bank
  channels.
* ``cts-03.rst``: a second repair round on the legalized tree.
* ``route-03.rst``: the ingress packed beside the hop column, the lower
  placement density, the ring port buffers, the group table, and the
  registers piled against the hop column (``route-03`` to ``route-07``).
* ``top-cts-02.rst``: the top's SLVT trunk and its global route.
* ``route-08.rst``: the ring stages placed in bit slices instead of a hop
  region, the stop's first detailed route without a marker, its failed ECO
  and its final layout.
* ``top-eco-01.rst``: the ECO stage on the routed top, the extraction fault,
  the final layout with the stop's GDS, and the top that stopped in its tree
  step on the routed stop.
* ``top-route-04.rst``: the top's single reset stage at the die's centre,
  and the transmit ports' hold at FF.
* ``route-09.rst``: the stop's ECO in two passes and its final layout.
* ``route-10.rst``: tie cells per pin, port buffers, split clock leaves and
  a denser M5 grid in the stop; the router's stop in the first ECO pass
  (DRT-1231), the route in sessions of its own, and the ECO in three passes.
* ``top-route-06.rst``: the top balanced on the routed stop's views and again
  on its own routed parasitics.
* ``top-eco-02.rst``: the third ECO pass in shift mode on ``top-route-06``,
  the functional setup that padding the shared ports cost, and the router
  markers at the stop's edge cleared.
* ``top-eco-03.rst``: the top's second ECO pass on the views of ``route-10``'s
  last pass, with hold targets raised for shift mode, which repaired no hold
  endpoint.
* ``route-11.rst``: the stop rebuilt with leaves cut per 30 um and the macro
  grid at half pitch; its drop and slew pass, and a leaf buffer far from its
  flops and a hold buffer at a ring input leave clock slew and setup open.
* ``route-12.rst``: leaf buffers moved to their flops (clock slew passes)
  and hold buffers moved beside their loads; setup and three slew pins open.
* ``top-route-07.rst``: the top on ``route-11``'s views, with a buffer at
  each ring output to a wrap station, the clock balance step's clash of
  names and the shift-mode hold repair of the functional ports.
* ``route-13.rst``: a repeater beside a slow ring input, and the final
  setup miss on ``rst_n`` that led to the ECO's setup margin.
* ``route-14.rst``: the ECO with a setup margin and faster delay cells;
  slew passes and setup misses by 1.7 ps behind a hold buffer of the tree
  step.
* ``top-route-09.rst``: the top on ``route-14``'s views, which stopped in
  its first ECO pass on a router marker net that the pass had renamed.
* ``top-ir-01.rst``: wide straps and bumps over the PLL, judged on
  ``top-route-08``'s database.
* ``top-route-08.rst``: the top's clock leaves and shift clock chain; clock
  slew and DRC pass, and the shift-mode hold of ``tx*_ready`` is bound by
  the shift clock's early and late path.
* ``route-15.rst``: the tree step's far hold buffers moved beside their
  loads, whose incremental global route did not end.
* ``route-16.rst``: those buffers moved only near a setup miss; setup misses
  by 3.2 ps on ``rst_n``, whose budget's register had moved, which led to
  longer port budgets for repair.
* ``top-route-10.rst``: M7 straps at half pitch, whose via stacks in the
  wrap stations left 61 shorts on M3.
* ``route-17.rst``: longer port budgets for repair; every sign-off check
  passes but setup, 2.3 ps short on an ingress descriptor path.
* ``route-18.rst``: a 25 ps setup margin; the stop's first SIGNOFF PASS.
* ``top-route-11.rst``: the top with the PLL's straps and the bounded
  shift-mode port pads; functional hold and the PLL rail pass, shift hold
  misses by 5.6 ps, and the wide PLL straps break M9's maximum width.
* ``top-ir-02.rst``: the PLL's straps split into bands of 2 um straps and
  moved next to the PLL's middle, judged on ``top-route-11``'s database.
* ``top-ir-03.rst``: a second M8 strap of each net, judged on the same
  database; both core rails pass by a thin margin.
* ``top-route-12.rst``: the top on ``route-18``'s views with the PLL bands
  and the shift clock's port above the clock root; timing, DRC, routing,
  LVS and the constraint checks pass, and the core rails' IR drop, the flat
  setup and the flat clock tree miss.
* ``top-route-13.rst``: the second M8 strap on a full top; the core rails
  read 2.03% and 2.08%.
* ``top-ir-04.rst``: a ``VSS`` strap at each wrap station's inner row end,
  judged on ``top-route-13``'s database (``VSS`` 1.99%), then built in the
  flow (``top-route-15``), where its via stacks left 64 M3 markers; taken
  out again.
* ``top-route-14.rst``: one shared delay chain at the clock root and the
  registers 25 ps after the stops' mean; the clock tree passes at both
  corners, flat setup misses by 8.8 ps on 4 ring hops, and the IR check,
  now with the stops' power, reads 8.74% on ``VDD``.
* ``route-19.rst``: the stop rebuilt from an empty build folder, with the
  same figures and SIGNOFF PASS.
* ``top-route-16.rst``: the top on the grid sized for the stops' current,
  its sign-off and flat checks, and the cause of the east branch's delay.
* ``top-route-17.rst``: the line and management ports timed against
  ``core_clk_out`` at its pin, the reference domain on scan chain 16 and the
  keep-out's vias removed; its sign-off (DRC clean, one crossing listed
  afterwards) and flat checks, and the west-to-east hop's setup miss.
* ``top-eco-04.rst``: the stop tree's columns balanced by threshold voltage
  after the last ECO pass, and hold at the stop pins padded the same way;
  flat hold passes and flat setup misses by 7.0 ps on the two hops that
  cross between the stop tree's branches. Routing the lengthened tree nets
  again was tried and not kept.
* ``top-ir-05.rst``: the top's grid sized for the stops' current on an
  estimate of the floorplan (M8 and M9 meshes, M7 pairs every 5.4 um over
  the stops, bumps every 10.8 um), from 8.66% to 1.65% on ``VDD``.

``ring_stop_place.png`` is the layout of ``place-14``, made by ``make image``
(``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``) from its
placed database.

``ring_stop_cts.png`` is the layout of ``cts-01`` after timing repair, made
with the same two scripts from ``4_cts.odb``.

``ring_stop_final.png`` is the final layout of ``route-18`` and
``ring_top_final.png`` the final layout of ``top-eco-04``, both made with
the same scripts from each level's ``6_final.odb``.

``ring_top_place.png`` is the layout of ``top-place-02``, made by
``make top-image`` (``flow/ring_top/layout_boxes.tcl`` and
``flow/ring_top/layout_image.py``) from its placed database.
