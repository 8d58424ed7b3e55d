route-18: setup margin of 25 ps
===============================

The stop's three ECO passes were run again on ``route-12``'s detailed route,
on six threads at commit 1665549, with a setup margin of 25 ps in every
pass. The figures are from the flow's logs, at SS::

   eco 1   70 moves beside their loads; 4,102 nets routed, 0 markers
   eco 2   start ss +14.7 (route-17: +0.2); repair to +18.3 with 5 cells
           resized; 418 nets routed, 0 markers
   eco 3   stopped in its detailed route (kill signal), beside the top's
           sign-off runs

The second pass started 14.5 ps better than ``route-17``'s, and repair
could not reach the 25 ps margin. The third pass, the final layout and the
sign-off were not run again before work stopped.
