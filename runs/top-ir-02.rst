top-ir-02: the PLL's straps within M9's width limit
===================================================

``top-route-11``'s DRC found one M9.W.5 marker (M9 at most 2 um wide) at
(426.28, 140.55) um, on one of the 8 um ``VDD_PLL`` and ``VSS`` straps over
the PLL that ``top-ir-01`` had introduced. The deck ran on 517 of 2,581
windows, so the other wide straps and the 6.4 um bumps on them were simply
not drawn.

Change
------

Each 8 um strap over the PLL is now a band of three 2 um straps at 1 um
spacing, 8 um across, and the middle ``VSS`` strap covers the core strap
that crosses the keep-out. The bump of each net lands on every strap of its
band, as one pin with a 2 x 6.4 um shape per strap.

As in ``top-ir-01``, a session script applied the new straps, cuts and
bumps to ``top-route-11``'s final database. It found no M9 shape wider than
2 um on any supply net, and every shape of the three nets connected.
``signoff run signoff/ring_top.toml --only ir`` on that copy gave::

   fail drop/VDD_PLL: 2.142 % (at most 2), 15 mV at u_pll (441.308, 138.05)

Sign-off draws the PLL's current at the middle of its M8 pin bars
(441.308 um), and its current file showed 6.7 mA in the M8 bar between that
point and the nearest ``VDD_PLL`` strap, 2.8 um east of it. That stretch of
bar held about half of the drop. The ``VSS`` band already ended 0.2 um from
the middle, and ``VSS`` read 8.3 mV at the PLL.

The ``VDD_PLL`` bands now move toward the PLL's middle until they stand one
space (1 um) from the ``VSS`` band beside them, and the bump lands on the
band nearest the middle. The same sign-off run on the database with the
moved bands read::

   pass drop/VDD_PLL: 1.5413 % (at most 2), 10.8 mV at u_pll (441.308, 138.05)
   fail drop/VDD: 2.0976 % (at most 2), 14.7 mV at clkbuf_delay_104 (423.063, 164.43)
   fail drop/VSS: 2.0874 % (at most 2), 14.6 mV at place2500 (20.331, 198.72)

.. list-table::
   :header-rows: 1

   * - Straps over the PLL
     - ``VDD_PLL`` drop
     - M9 at most 2 um wide
   * - one 1.6 um strap per net (``top-route-08``)
     - 7.01%
     - DRC passed
   * - 8 um straps (``top-route-11``)
     - 1.67% (``top-ir-01``)
     - DRC: M9.W.5
   * - bands of three 2 um straps, on the core strap positions
     - 2.14%
     - no wider shape (database query)
   * - the same, moved next to the PLL's middle
     - 1.54%
     - no wider shape (database query)

The core rails read the same as on ``top-route-11``, since nothing outside
the PLL changed. The full top is built with the last row in
``top-route-12``.
