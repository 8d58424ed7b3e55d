top-ir-04: VSS straps at the wrap stations' inner edges
=======================================================

``top-route-13`` read 2.03% on ``VDD`` and 2.08% on ``VSS`` against the
top's 2% share, after the four attempts of ``top-ir-01`` to ``top-ir-03``.

Reading the drop map
--------------------

The ``VSS`` peak (14.5 mV at ``ring_buffer_132``, 20.7 x 73.4 um) sits at
the east end of the west wrap station's rows, which stop at 21.06 um beside
``u_stop7``. The grid's M7 straps stand 10.8 um apart for each net, so the
last ``VSS`` strap there is at 13.88 um and the rail runs 7.2 um past it to
a dead end. That stub holds the station's ring buffers and the clock leaves
of group ``south0``. The east station's rows start at 861.52 um, 5.6 um
before their first ``VSS`` strap. The sign-off's current file shows the
rail currents converging on the 13.88 um strap, not a weak bump.

The ``VDD`` peak (14.2 mV) is the clock root, where the 211 delay buffers
of the register groups' chains stood in one row beside the keep-out. They
draw 0.83 mW of the top's 25.8 mW in about 8 um of that row.

Experiment
----------

A session script copied the ``VSS`` strap at 13.88 um, with its via stacks,
to 20.48 um in the west station, and the one at 867.08 um to 862.58 um in
the east station, on ``top-route-13``'s final database (2,612 shapes each).
Every shape of ``VSS`` stayed connected. ``signoff run
signoff/ring_top.toml --only ir`` on that copy read::

   pass drop/VDD_PLL: 1.5413 % (at most 2), 10.8 mV at u_pll (441.308, 138.05)
   fail drop/VDD: 2.0284 % (at most 2), 14.2 mV at clkbuf_stop_root (423.144, 164.43)
   pass drop/VSS: 1.9907 % (at most 2), 13.9 mV at clkbuf_delay_158 (420.633, 164.7)

.. list-table::
   :header-rows: 1

   * - Rail
     - ``top-route-13``
     - with the two straps
   * - ``VDD``
     - 2.03%
     - 2.03%
   * - ``VSS``
     - 2.08% (west wrap station)
     - 1.99% (clock root)

No ``VSS`` node of the wrap stations is above 12.5 mV any more, and both
rails now peak at the clock root's delay buffers. The clock tree
(``flow/ring_top/cts.tcl``) now shares one delay chain among the groups,
which takes the root from 211 delay buffers to 33; ``top-route-14`` is built
with it.

The strap in the flow
---------------------

The power grid script then added the two straps after pdngen in the same
way, finding the row ends and the reference straps by query (commit
956f25e). The west strap landed at 20.388 um and the east one at
862.624 um, each 0.4 um from the ``VDD`` strap beside it, and every supply
net was connected. In that build (``top-route-15``, otherwise
``top-route-14``'s flow) the detailed router held 64 markers from its 10th
iteration on, against 4 for ``top-route-14`` at the same point::

   violation type: Short
       srcs: net:u_wrap_east/_0463_ net:VSS
       bbox = (862.5960, 107.9830) - (862.6140, 108.0170) on Layer M3
   violation type: Short
       srcs: net:u_wrap_west/_0355_ net:VDD
       bbox = (19.4400, 75.8530) - (19.4580, 75.8870) on Layer M3

All 65 markers of the 10th iteration's report (33 shorts, 32 spacing) lie
on M3 beside the new straps and the ``VDD`` straps next to them, where two
via stacks every 0.54 um leave the wrap stations' ring buffers and scan
enable leaves too few M3 tracks. This is the failure of ``top-route-10``
in a smaller place. The run was then stopped by the out-of-memory killer
beside another build, and was not taken further. The straps were taken out
of the flow again. A fifth attempt at the core rails' target has therefore
failed in routing. A strap with fewer via stacks, or one that the wrap
stations' placement keeps cells away from, is untried.
