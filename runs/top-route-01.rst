top-route-01: global and detailed routing of the top
====================================================

The top of ``top-cts-01`` was routed with ``make top-route``: global routing
on M2 to M7, slew and load repair in the incremental router, then detailed
routing up to M7. M8 and M9 carry only the grid, and the keep-out's
obstructions hold every signal layer off the PLL and its halo except the M5
slot over the PLL's pins. Timing is on global-route parasitics with the
abstract of the stop after its tree.

Global route
------------

The router needed 37 extra rounds to clear its overflow. A trial of three
rounds left 1,154 gcells over capacity, all vertical, on seven nets that run
from the spine to the copies of the port gate at the north and south edges::

   Total         15519587        562609            3.63%             1 /  2 / 1155
   [('clknet_clkbuf_north6_tap_2', 180), ('clknet_clkbuf_south3_tap_1', 180), ...
    ('u_reset_dist/net2288', 180), ('u_reset_dist/net2281', 180), ('u_reset_dist/_42_', 66)]

Each runs 180 gcells (about 103 um, a stop's height) over a stop, where every
layer up to M7 has no capacity, although the stop's abstract blocks only M1
to M6. Of the 402 guides on M7 in the final global route, none lies over a
stop, so every net that leaves the spine for a port strip goes through a
channel between stops or a wrap column. The router moved the seven nets into
the channels, and the full run ended with no overflow::

   Total         15519587        562229            3.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 358026 um

The first run stopped in timing repair inside the incremental router::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (407, 276) usage=65535 limit=3300

The stage now repairs only slew and load there (17 buffers on 10 nets), and
leaves setup and hold to an ECO on the routed top.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -291.3 / -5,570.1
     - -0.8 / -0.8
   * - FF
     - -98.7 / -174.2
     - -67.4 / -1,763.5

The worst setup paths run from the PLL's lock to the clears of the copies,
whose wires now go around the stops through the channels::

   u_pll/lock -> u_reset_dist/line_ports_open[4]$_DFF_PN0_   -291.3 (VIOLATED)
   u_pll/lock -> u_reset_dist/line_ports_open[3]$_DFF_PN0_   -285.9 (VIOLATED)

Those were held to a bound of 500 ps, which was chosen when every clear
stood beside the PLL. A copy's input stays low for four edges after the
clear ends, so the bound is now one core period, as for the reset pins. The
next paths are the line ports into the stops, as after the tree::

   tx12_ready (in) -> u_stop6   -63.8 (VIOLATED)

``check_antennas`` finds nothing, because the kit's LEF has no antenna rules,
and ``repair_antennas`` finds no diode cell in the kit
(``GRT-0246 No diode with LEF class CORE ANTENNACELL found``).

Detailed route
--------------

The first detailed route stopped at once, because the router no longer
takes its layers as options::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

With the layers taken from ``set_routing_layers``, the detailed route ran
on four threads. Its first pass reported::

    Completing 10% with 1545 violations.
    elapsed time = 00:04:27, memory = 9031.57 (MB).
    Completing 30% with 2287 violations.
    elapsed time = 00:12:52, memory = 9365.51 (MB).
    Completing 70% with 4508 violations.
    elapsed time = 00:33:27, memory = 11457.98 (MB).
    Completing 80% with 4976 violations.
    elapsed time = 00:42:26, memory = 11483.40 (MB).

Its result, the final layout and the first sign-off run of the top are not
part of this record.

Final layout
------------

``final.tcl`` was tried on the global-route database in a scratch folder.
Filler placement first stopped, because RVT fillers can't fill a gap between
LVT cells::

   [ERROR DPL-0050] No fillers found for LVTN.

With fillers of all three flavours it placed 2,072,904 fillers and streamed
the GDS with the kit's cells, the stops and the PLL as empty cells
(``GDS_ALLOW_EMPTY``). The stop's GDS did not exist, so the merge of
``merge_gds.py`` was tried only on a stand-in cell.

