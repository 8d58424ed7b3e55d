top-ir-01: the PLL rail's straps and bumps
==========================================

``top-route-08``'s sign-off read the static drop on the PLL rail at 7.01%
and on ``VSS`` at 4.23%, both worst at ``u_pll``, against 2%::

   fail drop/VDD_PLL: 7.0146 % (at most 2), 49.1 mV at u_pll (441.308, 138.05)
   fail drop/VDD: 2.0624 % (at most 2), 14.4 mV at clkbuf_delay_104 (423.063, 164.43)
   fail drop/VSS: 4.2327 % (at most 2), 29.6 mV at u_pll (441.308, 143.05)

The PLL rail was fed by one bump of 1.6 um on one of two M9 straps of
1.6 um over the PLL. M9 has 0.4 ohm a square in sign-off, so the 10 to 14 um
of strap between the bump and the PLL's M8 pin bars was most of the drop.
The ``VSS`` straps over the PLL were as narrow and had no bump over the PLL.

Change
------

``flow/ring_top/pdn.tcl`` now makes the ``VDD_PLL`` straps and the ``VSS``
straps 8 um wide over the PLL, fills each crossing with the PLL's pin bars
with single cuts (308 in place of 80), and puts a 6.4 um bump for each net
on its middle strap, midway between the PLL's two pin bars of that net. The
floorplan stage with this script was run on its own and its grid check
passed.

Experiment
----------

The full top has not been built with the new grid. To judge the change, a
session script applied the same straps, cuts and bumps to
``top-route-08``'s final database (M8 and M9 carry no signal, so nothing
else moved), and ``signoff run signoff/ring_top.toml --only ir`` was run on
that copy.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``top-route-08``
     - with the new PLL straps
     - and a bump on every M9 strap
   * - ``VDD_PLL``
     - 7.01%
     - 1.67%
     - pass
   * - ``VSS``
     - 4.23% at ``u_pll``
     - 2.09% at ``place2500`` (20.3, 198.7 um)
     - 2.01%
   * - ``VDD``
     - 2.06% at ``clkbuf_delay_104``
     - 2.06%
     - 2.04%

The third column doubled the core bumps, to see whether their spacing
limits the core rails. It gained less than 0.1 point, so the remaining drop
on ``VDD`` and ``VSS`` lies in the lower layers near those two cells, and
the bump plan was left as it is. That drop is open.
