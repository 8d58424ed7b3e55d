route-17: longer port budgets for repair
========================================

The stop's three ECO passes were run again on ``route-12``'s detailed route,
on six threads at commit bb788bf. Repair now sees every port's maximum delay
20 ps longer, because the register that a port's budget starts from moves
as the layout changes (``route-16``).

Passes
------

The figures are from the flow's logs, at SS unless named. The start
figures use the true budgets::

   eco 1   start ss -90.4, ff hold -3.9; 1,398 port budgets 20 ps longer;
           3 delay cells made faster; 90 moves beside their loads; 3,944
           nets routed, one DRT-1231 stop passed, 0 markers
   eco 2   start ss +0.2, ff hold +7.8; repair to +11.1 (2 cells to
           another Vt, one pin swap); 17 moves; 0 markers
   eco 3   0 moves; 0 markers
   final   ss setup -2.3 tns -2.3 hold +34.5, ff setup +150.2 hold +10.1

Sign-off
--------

``signoff run signoff/ring_stop.toml -j 4 --record`` took 25 minutes beside
the top's ECO::

   SIGNOFF OPEN ring_stop (not signed off): 26 passed; open: slack
   fail setup/func/SS: -0.002273 ns (at least 0),
     u_ingress/cell_descriptor_1[0]$_DFFE_PP_/QN to
     u_ingress/u_queue.descriptors[701]$_DFF_P_/D; 1 of 16787 endpoints miss

Every other check passes, with the bench, gate-level simulation, coverage,
mutants, DRC, LVS, IR drop and clock slew among them. ``rst_n``, which
missed in ``route-16``, now meets setup. The new miss is internal::

   u_ingress/cell_descriptor_1[0]/CLK     303.7 (clock, late)
   ... AND4x1, AND5x2, AOI211x1, AND2x2, XNOR2x1, two BUFx2,
   AND2x2, AOI21x1                         869.6
   wire5598, load_slew5597 to 5594 (five buffers in a chain)  1043.8
   u_ingress/u_queue.descriptors[701]/D, clock 211.1    slack -2.3

The second pass's repair met its 10 ps margin (+11.1 ps everywhere in its
own view), and the final report, after the repaired nets and their
neighbours were routed again, read 13.4 ps less. The launch flop's clock
arrives 92 ps after the capture flop's, and the descriptor write enable
fans out through a chain of five buffers that repair built before the tree.

Fix
---

The setup margin of every ECO pass is now 25 ps (1665549), which
``route-18`` tries.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-14``
     - ``route-16``
     - ``route-17``
   * - setup at SS
     - -1.7 ps, ``ring_in_header[40]``
     - -3.2 ps, ``rst_n``
     - -2.3 ps, ingress descriptor
   * - hold
     - +10.0 ps
     - +9.7 ps
     - +10.1 ps
   * - checks passed
     - 25 of 27
     - stopped after timing
     - 26 of 27
