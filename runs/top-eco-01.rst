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

ECO and final layout
--------------------

With the parasitics extracted in their own session, the ECO repaired 110
slew violations (111 buffers, 16 cells resized), setup (37 cells resized,
10 pin swaps, RSZ-0062 left 8 endpoints) and hold (211 delay cells,
RSZ-0064 left some), and routed 423 changed nets and the net of the two
markers again. The route converged in 18 passes and 2 h 3 min on six
threads (4,839, 370, 242, 29, 9, 6, then one to three for eleven passes,
then 0)::

   eco: 0 router markers

This run used the ECO script from before the delay cells were held back for
hold repair alone.

The final layout merged the GDS of the stop of ``route-08`` and was timed
with the routed stop's views (``build/ring_stop/views``), not with the
abstract that the top's tree and ECO had used::

   ss setup wns -107.6 tns -1711.9 hold wns -24.4 tns -116.7
   ff setup wns 134.2 tns 0.0 hold wns -16.0 tns -92.7

The top's tree had balanced its registers to the abstract's latency of
306.3 ps, midway between its shortest and longest clock paths (207.5 to
405.1 ps), while the routed stop's flops sit between 209.6 and 297.3 ps
(mean 256.8 ps). The flat timing of both routed levels (``checks``,
``func_ss``) read::

   flat_sta: setup worst slack -183.7 ps, total -4509.2 ps, 178 endpoints failing
   flat_sta: hold worst slack -57.2 ps, total -1946.9 ps, 141 endpoints failing
   flat_sta: 64982 flops on core_clk, insertion 481.5 to 665.8 ps, skew 184.4 ps

A new top on the routed stop's abstract (``build/ring_top_b``) stopped in
its tree step: with the top's registers balanced to 557.4 ps at SS by LVT
delay buffers, 1,142 endpoints, mostly line ports into the stops, missed hold
at FF by up to 45.6 ps, and hold repair ran out of buffers after 4,543
(RSZ-0060). The same step with SLVT delay buffers left 1,009 endpoints and
-35.9 ps. That top has not been routed.

Sign-off
--------

``signoff run signoff/ring_top.toml`` on this top, with the routed stop's
views and GDS, passed lock, size, design, equivalence, bench, coverage,
netlist simulation, grid, mutants, LVS, macros, power, placement, parasitics
and corners. Crossings and structure failed on missing entries, which were
then added and passed in runs of their own. It failed the RTL check
(registers that synthesis merged), electrical (``scan_en`` has no buffer
tree at the top: 4.1 pF, slew up to 135 ns) and slack::

   fail setup/func/SS: -0.10764 ns, u_wrap_east/ring_out_payload[156] to u_stop4/ring_in_payload[156]; 33 of 11994 endpoints
   fail hold/func/SS: -0.024365 ns, u_stop3/ring_out_payload[199] to u_wrap_east/mid_payload[199]; 20 of 11992 endpoints
   fail setup/shift/SS: -56.598 ns, scan_en to u_wrap_east/mid_payload[506]/SE; 2717 of 15227 endpoints

Its DRC had run 271 of 517 windows after 75 minutes, with many via markers
(V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V6.S.1-2-3,
V7.M8.AUX.2) that have not been read yet, and its IR, routing and clock
groups had not ended either, when this record was written.
