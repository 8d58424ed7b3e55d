route-19: the stop rebuilt from an empty build folder
=====================================================

The stop was built again from synthesis to its hand-off views with
``make stop-final stop-views`` at commit d332404, in a new build folder on
a new machine, with the stop's flow files unchanged since ``route-18``.
Every stage ran on the same thread counts, and the figures repeat
``route-18``'s exactly::

   eco 1   5_3_eco ss setup +14.7 hold +22.7, 0 router markers
   eco 2   0 router markers
   eco 3   0 router markers
   final   ss setup +9.3 tns 0.0 hold +34.6, ff setup +137.7 hold +10.0

The whole build took 2 h 10 min on six threads. ``signoff run
signoff/ring_stop.toml -j 4 --record`` then took 26 minutes beside the
top's clock tree and routing::

   SIGNOFF PASS ring_stop: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

Its recorded figures equal ``route-18``'s, so ``runs/signoff.csv`` did not
change. The top's ``top-route-16`` is built on these views.
