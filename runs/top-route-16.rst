top-route-16: the top on the grid sized for the stops' current
==============================================================

The top was built from synthesis to its final layout and views with
``make top-place`` and ``make top-final top-views`` at commit 46c4fd9,
whose flow files equal commit 5a43930's, on ``route-19``'s views and in the
same build folder as ``route-19``. Its flow differs from ``top-route-14``'s
only in the power grid of ``top-ir-05``: M8 and M9 meshes of 1.6 um straps
every 5.4 um, M7 pairs every 5.4 um over the stops with one astride each
stop's middle, bumps every 10.8 um each way (2,026 ``VDD`` and 2,025
``VSS``), and seven ``VDD_PLL`` straps over the PLL.

Stages
------

::

   cts     stop tree 188.7 to 269.8 ps, 33 delay buffers (as top-route-14)
   grt     0 overflow; ss setup -115.0 ps, ff hold -24.5 ps
   route   0 markers after the detailed route
   eco 1   stop columns 238.6 238.7 264.0 250.8 ps; 7 delay buffers added,
           7 taken out; ss setup +27.2 ps; 0 router markers
   eco 2   0 router markers
   eco 3   0 router markers
   final   ss setup +15.1 ps, hold +33.3 ps; ff setup +190.0 ps, hold +10.1 ps

The dense grid on M7 over the stops and on M8 and M9 cost the router
nothing that it showed: the detailed route ended with no marker, as
``top-route-14``'s did, and every ECO pass routed with no marker. The
clock tree and the first ECO pass's balance repeat ``top-route-14``'s
figures, so the column of ``u_stop2`` and ``u_stop5`` is again 25 ps later
than columns 0 and 1.

Sign-off
--------

``signoff run signoff/ring_top.toml -j 8 --record``, with the stop's
``route-19`` run under ``build/signoff/ring_stop``, ran on the final
layout. It passed bench, gatesim, coverage, mutants, equivalence, RTL match, crossings, LVS,
electrical, parasitics, placement, corners and slack::

   setup   func SS +17.7 ps    shift SS +674.0 ps
   hold    func FF +10.1 ps    shift FF +1.2 ps

Its grid, power, macros and constraint checks passed too. The IR check,
with each stop drawing its own run's power (0.82 W in all), read::

   VDD      1.67 %, 11.7 mV at u_stop3
   VSS      1.72 %, 12.0 mV
   VDD_PLL  1.09 %, 7.6 mV

so the ``ring_top:ir`` row of ``signoff/pending`` was taken out: the check's
only failing item was that row, with nothing failing under it. The drop is
worst at the stops' middles, as the estimate of ``top-ir-05`` showed.

The DRC check failed on one place::

   fail rule/M8.A.1: 1 of 'Min. area of M8 : 7520nm2' at (418.88, 163.63)
   fail rule/M8.L.1: 2 of 'Minimum feature length of M8 : 40nm' at (418.62, 163.63), (419.14, 163.63)
   fail rule/M8.W.1: 1 of 'Min. width of M8 : 40nm' at (418.88, 163.63)
   fail rule/V7.AUX.1: 14 of 'V7 must be inside M7 and M8' at (418.65, 163.62) and 13 more

That is the end of the ``VDD`` M7 strap at 418.6 to 419.2 um on the
keep-out's north edge (163.55 um). pdngen holds the M7 straps off the
keep-out's obstruction, so that strap starts at 163.61 um, and an M8 strap
of the new offset ran from 162.03 to 163.63 um, across the keep-out's edge.
pdngen joined the two with a V7 via 8 nm tall, and the grid script then cut
the M8 strap at the keep-out but kept the via, which lies outside it. A
first fix, which took away every via within 0.2 um of the keep-out, cut the
rails of the keep-out's rows off the grid in a trial floorplan
(``PSM-0069``) and was not kept. The row ``ring_top:drc`` in
``signoff/pending`` lists the fault.

The run ended in 67 minutes::

   SIGNOFF FAIL ring_top (not signed off): 27 passed; failed: ir, drc;
     not applicable: frozen, antenna, rebuilt, faults, record

Routing, clocks and levels passed. The IR check counts as failed only
because the run read the pending list from before this record, with the
``ring_top:ir`` row still in it and no ``ring_top:drc`` row; with this
commit's list the same results leave DRC as the one open check. The run
wrote the top's figures into ``runs/signoff.csv``.

The top's scan shift check, ``make check-scan-shift-top``, passes through
all 18 chains (lengths 3,860 for the stops' chains and 1,605 and 1,604 for
the top's own, 0 failing).

The project's own checks, on this layout and ``route-19``'s::

   clock_tree: func ss: insertion 471.6 to 563.0 ps (limit 595), skew 91.4 ps (limit 100): pass
   clock_tree: func ff: insertion 330.0 to 409.2 ps (limit 595), skew 79.2 ps (limit 100): pass
   flat_timing: func ss: setup -9.2 ps (4 failing), hold 33.3 ps: miss
   flat_timing: func ff: setup 180.6 ps, hold 3.4 ps: pass
   flat_timing: shift ss: setup 674.0 ps, hold 26.3 ps: pass
   flat_timing: shift ff: setup 755.1 ps, hold 0.4 ps: pass
   pll_keepout: 0 cells, 0 signal shapes, 0 other supply shapes in the keep-out: PASS
   utilization: ring_top: SLVT 453 of 16184 cells, 2.8%: pass
   four_state: 1561 core edges sampled, 0 unknown events: PASS

The four flat setup misses are the same ring hop inputs as in
``top-route-14`` (``u_stop6`` bits 271 and 221, ``u_stop2`` and ``u_stop5``
bit 271), worst -9.2 ps from ``u_stop5/u_hop/ring_out_payload[271]``.

Why the east branch is late
---------------------------

The stop tree's routed nets were read on this run's detailed route. The
east and west chains have the same wire lengths, almost all on M4 (for
example 77.5 and 78.6 um for the second stage's nets, 210.7 and 210.8 um
for the branch nets), but their extracted capacitance is not the same::

   clknet_clkbuf_stop_west_2   5.6 fF     clknet_clkbuf_stop_east_2  11.8 fF
   clknet_clkbuf_stop_west_3  15.3 fF     clknet_clkbuf_stop_east_3  21.7 fF

Of the east nets' capacitance, 7.6 fF is coupling between the two of them
in the extracted parasitics. The east branch buffer's input net arrives
from the west along M4 and its output net leaves west toward column 2, so
both cover the same 70 um of the spine, and that much coupling fits wires on
neighbouring tracks over most of it. The west branch's two nets cover a
common stretch too, but their coupling is under 0.1 fF, so the router kept
them apart there. The tree builder gives its own trunks twice the default
spacing, but the stop tree is placed by ``flow/ring_top/cts.tcl`` and had
no such rule. Commit a13e3f9 gives the
stop tree's nets twice the spacing on every signal layer. On a trial
database (the same flow, placed in a scratch folder) its global route ended
with no overflow. A trial detailed route reached its third iteration with
1,685 markers, against 2,056 at the same point of this run's route, and was
then stopped to leave the machine to this run's sign-off. No full top is
built with the rule yet, so its effect on the flat setup is not measured.

Not run
-------

The trial detailed route with the stop
tree's spacing rule was stopped in its third iteration. ``make signoff``
was not run as one command; its steps ran one by one on the two commits
named above.
