top-ir-03: a second M8 strap per net
====================================

``top-route-11``'s core rails dropped 2.10% (``VDD``, at
``clkbuf_delay_104`` beside the clock root) and 2.09% (``VSS``, at
``place2500`` near the west edge), against the top's 2% share. Three
earlier attempts had not closed it. Doubling the bumps gained under 0.1 point
(``top-ir-01``). M7 straps at half pitch put via stacks into the wrap
stations' register columns (``top-route-10``). An M5 layer stopped pdngen
(PDN-0179).

Reading the drop map
--------------------

The sign-off's voltage files for ``top-route-11`` put 7 instances of
``VDD`` above 14 mV at the clock root (423, 164 um), with its 211 SLVT
delay buffers, and 2 at the east wrap station's clock leaves (865, 196 um).
On ``VSS``, 26 instances lie above 14 mV, all at the west edge
(0 to 40, 180 to 200 um). Every one of them is within 0.7 mV of the limit.
M8 carries no signal at the top, so its density costs no routing track,
while M7 does.

Experiment
----------

A session script added a second M8 strap of each net 5.4 um above each
mesh strap, cut at the keep-out like the rest of the core grid, with the
grid's own M7 to M8 and M8 to M9 vias at every crossing with a strap of its
net (30 straps, 2,929 vias). It started from ``top-route-11``'s final
database with the PLL bands of ``top-ir-02``. Every shape of both nets was
connected. ``signoff run signoff/ring_top.toml --only ir`` on that copy
read::

   pass drop/VDD_PLL: 1.5413 % (at most 2), 10.8 mV at u_pll (441.308, 138.05)
   pass drop/VDD: 1.9647 % (at most 2), 13.8 mV at clkbuf_delay_104 (423.063, 164.43)
   pass drop/VSS: 1.9789 % (at most 2), 13.9 mV at place2500 (20.331, 198.72)

.. list-table::
   :header-rows: 1

   * - Rail
     - ``top-route-11``
     - second M8 strap per net
   * - ``VDD``
     - 2.10%
     - 1.96%
   * - ``VSS``
     - 2.09%
     - 1.98%

The worst cells are the same, so the margin is thin (0.2 and 0.1 mV), and
a new placement can move it either way.

It did. ``top-route-12``, built before this change, read 2.16% and 2.27%,
and the same session script applied to its final database gave::

   fail drop/VDD: 2.0277 % (at most 2), 14.2 mV at clkbuf_stop_root (423.144, 164.43)
   fail drop/VSS: 2.0694 % (at most 2), 14.5 mV at ring_buffer_132 (20.736, 73.44)

So the second M8 strap gains 0.13 to 0.2 point, which is not enough on
every placement. ``flow/ring_top/pdn.tcl`` now adds
the second M8 stripe, and ``top-route-13`` builds the full top with it.
Spreading the clock root's delay buffers along their chains would relieve
the ``VDD`` spot further, and is not done. The ``VSS`` spot at the south
row's ring buffers was not studied.
