route-15: the tree step's far hold buffers moved
================================================

The stop's three ECO passes were run again on ``route-12``'s detailed route
(the route that ``route-14`` used), on six threads at commit 48c2845. Beside
``route-14``'s changes, the first pass also moved every hold buffer of the
tree step that stood over 40 um from its loads. ``route-14`` had missed
setup by 1.7 ps behind one of them, ``hold8284`` at ``ring_in_header[40]``,
which drove 12.5 fF across half the stop.

An earlier try with a 10 um limit made 649 moves, and its incremental global
route had not ended after 90 minutes, when it was stopped. With the 40 um
limit the first pass logged::

   eco: 2526 hold buffers, 342 moves beside their loads
   eco: 1454 nets to route again
   eco: 3048 nets of neighbouring cells to route again

``route-14``'s first pass made 25 moves and routed 3,487 nets in all. This
one was still in its incremental global route when the session ended, and
its process was gone when work resumed.

A session script on ``route-14``'s first-pass database listed the tree
step's hold buffers over 40 um from their loads: 317, every one driven
straight from an input port, and about 20 of them on paths within 40 ps of
a setup miss. The move now applies only to those (e353cdc, ``route-16``).

Not run: the rest of the ECO, the final layout and the sign-off.
