route-18: setup margin of 25 ps
===============================

The stop's three ECO passes were run again on ``route-12``'s detailed route,
on six threads at commit 1665549, with a setup margin of 25 ps in every
pass. The figures are from the flow's logs, at SS::

   eco 1   70 moves beside their loads; 4,102 nets routed, 0 markers
   eco 2   start ss +14.7 (route-17: +0.2); repair to +18.3 with 5 cells
           resized; 418 nets routed, 0 markers
   eco 3   stopped in its detailed route (kill signal), beside the top's
           sign-off runs; run again on its own: 0 moves, 38 nets routed,
           0 markers
   final   ss setup +9.3 tns 0.0 hold +34.6, ff setup +137.7 hold +10.0

The second pass started 14.5 ps better than ``route-17``'s, and repair
could not reach the 25 ps margin. The third pass was then run again from
the second pass's database with ``make stop-final stop-views``, which
redid only that pass, the final layout and the views.

Sign-off
--------

``signoff run signoff/ring_stop.toml -j 4 --record`` took 25 minutes. Its
first run stopped at the slack check on the pending row for setup, because
nothing failed under it any more. With that row taken out::

   SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record
   setup/func/SS  +9.3 ps, u_ingress/cell_descriptor_1[0] to
                  u_ingress/u_queue.descriptors[701]
   hold/func/FF   +10.0 ps, u_ingress/ins_payload[442] to
                  u_hop/ring_out_payload[442]

The ingress descriptor path that missed by 2.3 ps in ``route-17`` is still
the worst setup path, now 11.6 ps better. The margin kept 9.3 ps of the
second pass's +14.7 ps after the repaired nets were routed again.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-14``
     - ``route-16``
     - ``route-17``
     - ``route-18``
   * - setup at SS
     - -1.7 ps
     - -3.2 ps
     - -2.3 ps
     - +9.3 ps
   * - hold
     - +10.0 ps
     - +9.7 ps
     - +10.1 ps
     - +10.0 ps
   * - checks passed
     - 25 of 27
     - stopped after timing
     - 26 of 27
     - 27 of 27

``route-18`` is the stop's signed-off layout. Its views serve
``top-route-12``.
