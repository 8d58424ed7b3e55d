top-eco-03: the top's ECO on the stop's last views, with shift-mode hold targets
===============================================================================

The top's second and third ECO passes were run again on the layout of
``top-eco-02`` (its third pass's database taken as the second pass's input),
with the stop's views of ``route-10``'s last third pass (driver sizing for
slew) in every stop position, eight threads. The run was cut off with its
machine during the second pass's route, and its databases and logs were lost,
so this record holds the figures read while it ran.

Start
-----

On the views of ``route-10``'s last pass, ``tx1_ready``'s hold arc at FF reads
97.0 and 92.5 ps (``route-09``: 107.3 and 104.4 ps) and its setup arc 25.8 and
36.4 ps (44.4 and 40.5 ps). Timed on ``top-eco-02``'s extracted layout with
these views::

   ss setup wns +0.6 (flow file)
   ff hold wns -21.4 at u_stop3's rst_n; rx1_valid -12.9, tx0_ready -4.6

The functional setup on the ``tx*_ready`` paths into the stops reads +59 to
+89 ps at SS; shift-mode hold at FF on the port path ends reads down to
-39 ps (``tx0_ready`` -23 to -31 ps, ``tx1_ready`` -6 to -13 ps,
``rx1_valid`` -39 ps, ``rx0_data`` -33 ps). The functional setup on these
ports therefore leaves room to pad them for shift mode.

Second pass
-----------

The pass ran with commit 3e6c494's hold targets: a session of its own timed
the port paths in shift mode, and each port path end whose shift-mode hold
slack stood below the 10 ps margin got ``set_min_delay`` raised by the
difference between the functional and the shift-mode slack, ahead of
``repair_timing -hold``.

* The slew step sized drivers in every round; 59 pins stayed over at SS, all
  driven by the stops' output pins on the long wires to the wrap stations'
  ``mid_payload`` registers (up to 470 ps). A stop's output pin has no
  stronger cell to take, so these nets need repeaters on the top's wire.
  122 such pins were on ``top-eco-02``'s sign-off slew list as well.
* The hold target was raised on 595 port path ends.
* Hold repair found 602 endpoints, worst -30.6 ps at ``u_stop2/tx0_ready``,
  and inserted no buffer (``RSZ-0064``). Why the raised targets stopped the
  repair was not found before the run was lost.
* The pass then routed 1,792 nets; the run was cut off before its third pass.

Decision
--------

Raising the hold target of the functional passes did not pad a single path,
so it was taken out again (commit 41142b4); the third pass keeps the
functional ports out of its hold repair, as on ``top-eco-02``. The shift-mode
hold on the shared ports stays open.

Not run: the third pass, the final layout, the sign-off and the project's
flat checks on this run.

Next
----

* Repeaters on the top's wires from the stops' output pins to the wrap
  stations, since the stop's pins cannot be sized.
* The shift-mode hold on the shared ports, padded at the stop's inputs on the
  top's side with delay cells whose count follows the shift deficit, with the
  functional setup (+59 ps and more at SS on ``tx*_ready``) as the bound.
* The hold on the stops' ``rst_n`` at FF (-21.4 ps) with the new views.
