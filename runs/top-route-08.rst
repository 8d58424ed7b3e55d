top-route-08: clock leaves at the top and a strong shift clock chain
====================================================================

The top was built again from its clock tree on ``route-12``'s views, on
eight threads at commit b65f225, with ``top-route-07``'s placement. Two
changes were in the tree step:

* the leaf steps of the stop run at the top as well: a flop hung on a net
  that drives leaf buffers gets a leaf buffer of its own, a leaf over 30 um
  is cut in up to four groups, and a leaf buffer over 20 um from its flops
  moves to their centre;
* placement's four BUFx2 and BUFx3 repair buffers on ``scan_clk`` are taken
  out, and a chain of six BUFx16f (SLVT) carries the shift clock from its
  port to the clock root's mux.

Stages
------

The figures are from the flow's reports, at SS unless named::

   cts     2 branch nets given a leaf buffer, 11 leaves split, 2 leaf
           buffers moved; ss setup +4.0, ff hold +6.5
   grt     ss setup -176.3 tns -1032.9, ff hold -19.3
   route   1 marker; extracted ss setup +18.7, ff hold -15.0
   eco 1   9 delay buffers added and 14 taken out by the balance step;
           258 hold buffers, RSZ-0064; 1 marker
   eco 2   start ss -22.9 tns -892.1, ff hold -2.1; 17 hold buffers,
           RSZ-0064; 0 markers
   eco 3   start (shift mode) ss hold -50.2, ff hold -41.5; 71 hold
           buffers, RSZ-0064; 0 markers
   final   ss setup +9.7 hold +34.6, ff setup +160.6 hold -1.0 tns -3.2

Sign-off
--------

``signoff run signoff/ring_top.toml --only slack,clocks,electrical -j 4``
and ``--only drc -j 4`` were run, each with its own ``--out``. The other
checks were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-07``
     - ``top-route-08``
   * - clock slew at TT
     - 79.7 ps on 2 pins (limit 60)
     - pass (the pending rows are stale)
   * - electrical
     - pass
     - pass
   * - setup
     - met
     - met, +11.6 ps
   * - hold, functional, FF
     - -0.7 ps, 3 endpoints
     - -0.1 ps, 2 endpoints (``tx5_ready`` into ``u_stop2``)
   * - hold, shift mode, FF
     - -22.2 ps, 42 endpoints
     - -19.8 ps, 32 endpoints (``tx5_ready`` into ``u_stop2``)
   * - DRC
     - not ended
     - pass on 517 of 2,581 windows, 56 minutes

The worst shift-mode path shows why the chain gained little. The budget of
``tx*_ready`` counts from a wrap station register, and the stop's ``clk``
pin is the capture clock. Both lie behind the path from ``scan_clk`` to
``clkbuf_core_root``, but a budget from a register gets no reconvergence
credit, so that path counts early on one side and late on the other::

   launch (early)   clkbuf_core_root/Y  150.1 ps
   capture (late)   clkbuf_core_root/Y  174.0 ps

The chain cut the path from 194 to 150 ps at FF, and the difference of the
two sides only from 25.5 to 23.9 ps. In the functional mode the same path
from the PLL output is 30 ps long. The line ports' setup at SS in the
functional mode leaves 61 to 68 ps on ``tx*_ready`` into ``tx1_ready`` and
96 to 103 ps into ``tx0_ready``, while padding 20 ps of hold at FF costs
about 60 ps at SS. The third pass still stopped with RSZ-0064. Its bound on
those ports (the core period as a maximum delay in shift mode) counts the
same early and late difference, larger at SS, so it should allow less
padding than the functional setup does. That reading follows from the paths
above and was not measured.

Not run: placement, grid, routing, macros, IR, LVS and the constraint checks
of the sign-off; the project's flat checks.
