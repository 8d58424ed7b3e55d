route-09: the stop's ECO in two passes
======================================

The stop was built again from synthesis in an empty folder with the flow of
``route-08``. Every stage up to the detailed route repeated its figures
exactly (placement +3.1 ps, tree +4.4 ps and hold +9.5 / +8.9 ps, global
route -7.9 ps with no overflow, detailed route with 0 markers and 0 antenna
violations), and the extracted route read -21.3 ps (TNS -99.6 ps) at SS, as
before. This run is the first to use the ECO stage, whose delay cells now
serve hold repair alone.

First pass
----------

::

   eco: start ss setup wns -21.3 tns -99.6 hold wns -0.1
   [INFO RSZ-0034] Found 373 slew violations.
   [INFO RSZ-0038] Inserted 178 buffers in 236 nets.
   [INFO RSZ-0051] Resized 11 instances: 5 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 119 hold buffers.
   eco: 704 nets to route again
   eco: 1911 nets of neighbouring cells to route again
   eco: 0 router markers

Repair ended at +5.6 ps on its estimate of the new wires, and the route
converged in seven passes (10,281, 484, then single digits) in about 50
minutes. Timed on the final parasitics, the stop read -109.3 ps (TNS
-317.2 ps). The worst path runs from ``u_egress/u_tx1.land_bank[0]`` to
``u_egress/tx1_data[4]``, through an INVx1 that now drives 24.8 fF to a wire
buffer (slew 397.6 ps, 152.2 ps of delay)::

   u_egress/_14784_/Y (INVx1_ASAP7_75t_R)     24.8 fF  397.6  152.2   857.6
   u_egress/wire8303/Y (BUFx2_ASAP7_75t_L)    14.9 fF  106.5  146.7  1004.3

The incremental global route had estimated the nets that repair changed or
that lay beside a changed cell, and the detailed route then ran some of them
a long way round.

Second pass
-----------

The ECO stage now runs twice (``ECO_PASS=2`` in ``flow/extract.tcl`` and
``flow/eco.tcl``): the second pass extracts the first pass's layout and
repairs again on those parasitics. It found far less to do::

   eco: 5_3_eco ss setup wns -109.3 tns -317.2 hold wns 8.9
   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 68 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco: 37 nets to route again
   eco: 135 nets of neighbouring cells to route again
   eco: 0 router markers

The route converged in six passes (994, 49, 25, 1, 1, 0).

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, no ECO
     - After the first pass
     - After the second pass
   * - Setup at SS (ps)
     - -21.3 (TNS -99.6)
     - -109.3 (TNS -317.2)
     - +2.3
   * - Hold at SS / FF (ps)
     - -0.1 / +1.6
     - +8.9 / +1.4
     - +13.8 / +10.1
   * - Slew violations found by repair
     - 373
     - 71
     - not counted

The final stop holds 41,814 cells (36.5% LVT, 60.2% RVT, 3.3% SLVT) at 59%
utilization. Its flops see the clock 209.5 to 297.7 ps after the ``clk`` pin
at SS (88.2 ps apart). The hand-off views (LEF, Liberty at SS, TT and FF,
netlist, SPEF, and the SDC of both modes) were written from this layout. Its
sign-off run is recorded in ``runs/signoff.csv`` and the README.
