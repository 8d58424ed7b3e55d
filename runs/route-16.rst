route-16: far hold buffers moved only near a setup miss
=======================================================

The stop's three ECO passes were run again on ``route-12``'s detailed route,
on six threads at commit e353cdc. The tree step's hold buffers now move
beside their loads only when they stand over 40 um away and on a path
within 40 ps of a setup miss.

Passes
------

The figures are from the flow's logs, at SS unless named::

   eco 1   start ss -90.4, ff hold -3.9; 2 delay cells made faster;
           2526 hold buffers, 43 moves beside their loads; 3,621 nets
           routed, one DRT-1231 stop passed, 0 markers
   eco 2   start ss +2.4, ff hold +8.9; 3 moves; 0 markers
   eco 3   0 moves; 0 markers
   final   ss setup -2.4 tns -2.4 hold +34.0, ff setup +135.7 hold +9.7

``route-15`` had made 342 moves in its first pass and not ended.

Sign-off
--------

``signoff run signoff/ring_stop.toml -j 4`` was stopped after its timing
checks, to free memory for the top's detailed route beside it. Every check
that had ended passed (placement, size, design, structure, grid, LVS,
equivalence, electrical, parasitics, corners, crossings) but slack::

   fail setup/func/SS: -0.003234 ns (at least 0), rst_n to
   u_egress/u_tx0.u_tx_gate.u_icg/ENA; 1 of 16787 endpoints miss

Hold is met in both modes (+9.7 ps at FF). ``ring_in_header[40]``, which
missed by 1.7 ps in ``route-14``, now meets setup. The new miss::

   u_egress/u_tx1.entry1_data[5]$_DFF_P_/CLK    279.9  (budget's register)
   input external delay                  250.0  529.9
   rst_n (in)                              2.6  532.5
   input4757/Y (BUFx6f)       42.0 fF     28.8  561.2
   u_egress/_15666_/Y (INVx1) 18.4 fF    267.2  828.4
   u_egress/_15726_/Y (BUFx6f)            63.7  892.1
   u_egress/_15727_/Y (OR3x1)             92.6  984.7
   u_egress/u_tx0.u_tx_gate.u_icg/ENA               slack -3.2

Cause
-----

The port's budget starts at the register nearest the mean clock arrival,
and that choice moves as the layout changes. The second pass's session
timed this path from an earlier register and saw it well inside the 10 ps
setup margin, so repair never sized up the ``INVx1`` that drives ten loads.
A session script on the second pass's database, with the port budgets 20 ps
longer, read -6.0 ps on this path, so the pass had seen +14.0 ps. In
``route-14`` the same effect moved ``ring_in_header[40]``'s launch by
17.6 ps between the second pass and the final report.

Fix
---

Repair now sees every port's maximum delay 20 ps longer (bb788bf). The
session's budgets are written out as SDC and set again with the margin, so
the reference registers stay the ones that the session chose.

Not run: the bench, coverage, mutants, DRC, routing, IR and antenna checks
of this run's sign-off (stopped); they passed on ``route-14``.
