top-eco-01: the ECO stage on the routed top
===========================================

The top of ``top-route-03`` (routed on the abstract of ``cts-04``, two M4
spacing markers against ``u_stop4``'s obstruction) was taken through the
ECO stage (``flow/eco.tcl``), which repairs slew, setup and hold on the
routed parasitics, takes the wires off every net whose pins changed and off
every net named in a router marker, and routes those nets again.

Extraction in the ECO's session
-------------------------------

The first attempt extracted the parasitics in the same session as the
repair and the incremental route. After repair (111 slew buffers, 37 cells
resized, 211 hold buffers) the detailed route of 423 nets began with::

   Completing 10% with 199356 violations.
   ...
   Completing 70% with 597286 violations.

A trial that only took the wires off the marker net and routed it again
read 18 violations at the same point, with or without an incremental global
route around the change, and 213,385 once ``extract_parasitics`` had run
first. Extraction drops the router's patches from the wires in memory, which
``flow/ring_stop/final.tcl`` already worked around by writing its database
before extracting. The attempt was stopped, and the parasitics now come
from ``flow/extract.tcl`` in a session of its own (``5_route.spef``), which
the ECO reads.

Timing at the start of the ECO, on the extracted top::

   eco: start ss setup wns -37.6 tns -902.9 hold wns 11.7
   eco: start ff setup wns 119.1 tns 0.0 hold wns -26.9

The global route's estimate had been -86.4 ps at SS (``top-route-03``).
