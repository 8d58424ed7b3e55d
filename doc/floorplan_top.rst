Top floorplan
=============

The top level ``ring_top`` places the eight hardened stops in two rows of
four, with the spine between them. The top row (``u_stop0`` to ``u_stop3``,
west to east) is placed R0 and carries the ring from west to east. The bottom
row is placed R180, so ``u_stop4`` stands at the east end under ``u_stop3``
and ``u_stop7`` at the west end under ``u_stop0``, and the ring runs back from
east to west. Each stop's ``ring_out`` pins face the next stop's ``ring_in``
pins at the same height, so the 560-bit hops cross the channels as straight
M6 wires. The wrap stations close the ring in columns at both ends of the
die.

.. figure:: ../runs/ring_top_place.png
   :width: 100%

   The placed top of run ``top-place-02``, cells coloured by unit: west wrap
   station red, east wrap station orange, configuration injector blue, reset
   distribution green, PLL control cyan, clock root white. Stops are violet
   (R0) and pink (R180), the PLL keep-out and the channels dark red, the M9
   straps faint, and the bumps yellow.

The scripts are in ``flow/ring_top/``: ``floorplan.tcl`` derives the outline
and builds rows, tracks and scan flops, ``macros.tcl`` places the stops and
the PLL, ``pins.tcl`` the pins, ``keepout.tcl`` the PLL's keep-out and the
channel blockages, ``pdn.tcl`` the grid and the bumps, ``global_place.tcl``
and ``place.tcl`` the top's own cells. Every object is found by query: stops
and the PLL by instance name, their pins through the database, and the line
port pins by the name of the stop pin that each one feeds.

Outline
-------

You build the outline from the stop's abstract, so it follows the stop's
outline whenever that changes. Positions are kept on the site grid (0.054 um)
and row grid (0.27 um), and every stop's pins must land on the top's tracks
(M5 at 0.048 um, M6 at 0.064 um). A stop rotated by 180 degrees puts a pin at
the mirrored offset, so the bottom row's origin takes another residue than
the top row's, and the two rows stand 0.216 um apart in x.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Reason
   * - Stop outline
     - 205.20 x 102.60
     - read from the stop's database (abstract of ``3_place.odb``, 372 rows)
   * - Channel between stops in a row
     - 5.184
     - at least 5 um and at most 10 um, with a stop pitch that is a whole
       number of sites and M5 tracks (210.384 = 487 x 0.432)
   * - Wrap station column
     - 21.6 (400 sites)
     - the 560-bit bus between the two stages runs upright on M3, M5 and M7
       (64 tracks per um), and half of those tracks carry it in 17.5 um
   * - Spine
     - 64.8
     - the PLL (30 um) with its 8 um halo is 46 um, with a routing band of at
       least 9 um above and below, rounded up to the next row position whose
       M6 tracks fit the top row's pins
   * - Port strip above and below the stop rows
     - 5.40
     - 16 rows for the line port buffers and 4 rows for the pins
   * - Die
     - 882.144 x 280.800
     - 2 x (1.08 + 21.6) + 4 x 205.20 + 3 x 5.184, snapped, by
       5.40 + 102.60 + 64.80 + 102.60 + 5.40

The core is 245,199 um2, and the stops take 168,428 um2 of it (68.7%) and the
PLL 1,200 um2.

Spine
-----

The PLL sits at the centre of the spine, R0, with its pins facing north. Its
origin takes the M5 track offset, because its pins are centred on multiples
of the M5 pitch. The keep-out is the PLL and an 8 um halo
(56 x 46 um). It holds a hard placement blockage, no rows, and routing
obstructions on M1 to M7. On M5 the north halo keeps a slot, one micron wider
than the PLL's row of pins on each side, through which only the PLL's pin
nets enter. Signals never use M8 and M9.

The clock root and the core reset synchronizer are fixed in the row just above
the keep-out, at the centre of the die, where the PLL's clock and lock leave
it. The synchronizer's output gates the ports' ``ready`` and ``valid`` on
every edge of the die, so its last stage has a copy for each group of ports,
and each copy is fixed beside its ports before global placement.

.. list-table::
   :header-rows: 1

   * - Copy
     - Gates
     - Place
   * - ``ports_open``
     - ``mgmt_rx_ready``, ``mgmt_tx_valid``
     - west edge, between the two pins
   * - ``line_ports_open[s]``, s = 0 to 3
     - ``rx<2s>_ready``, ``rx<2s+1>_ready``, ``tx<2s>_valid``,
       ``tx<2s+1>_valid``
     - first row below the north edge, at the centre of those pins
   * - ``line_ports_open[s]``, s = 4 to 7
     - the same ports of stop s
     - first row above the south edge, at the centre of those pins
   * - ``release_n``
     - the stage chains to the stops and the top's logic
     - over the PLL, with the synchronizer

Each stop's chain of reset stages is kept apart in synthesis, so that the
placer can put its last stage below the stop's ``rst_n`` pin, whose budget is
250 ps. The top's own logic has two chains, one for the west station and the
configuration injector and one for the east station, because a single last
stage at the centre of the die reached both ends through about 600 ps of
repeated wire after global routing (``top-route-04``). The configuration
injector and the token logic settle at the west end, beside the management
pins and the west station.

Pins
----

================  ======  ======================================================
Ports             Layer   Place
================  ======  ======================================================
``rx0``-``rx7``,  M5      north edge, each pin straight above the stop pin that
``tx0``-``tx7``           it feeds
``rx8``-``rx15``, M5      south edge, each pin straight below its stop pin, port
``tx8``-``tx15``          8 at the east end
scan, clocks,     M6      west edge in the spine, north to south: ``scan_in``,
resets,                   ``scan_out``, ``scan_en``, ``scan_mode``,
management                ``scan_clk``, ``ref_clk``, ``ref_rst_n``,
                          ``core_rst_n``, ``mgmt_rx_*``, ``core_clk_out``,
                          ``mgmt_tx_*``, four tracks apart
================  ======  ======================================================

Power
-----

Each stop draws about 100 mW through its M6 straps, 30 times the top's own
power, so the top's grid is sized for the stops' current. The grid uses M1
and M2 rails along the rows, M7 straps of 0.544 um, and meshes of 1.6 um
straps on M8 and M9, each with a VDD and VSS pair every 5.4 um and 1.1 um
between straps (wide metal needs 1.0 um). Signals never use M8 and M9.

Over the stops the top routes almost no signal, so its M7 straps stand a
pair every 5.4 um there, crossing every M6 strap of the stop and joining it
by vias 78 nm apart. The IR analysis draws a stop's current at the middle of
each M6 strap, so the current enters the top's grid along a line down the
stop's middle. One M7 pair stands astride that line, and the M8 straps are
placed so that the stops' VDD and VSS M6 straps are 1.3 to 1.6 um from an
M8 strap of their net.

Over the top's rows the M7 straps stand a pair every 10.8 um and the rails
are taken up to them. A pair every 5.4 um put via stacks into the wrap
stations' register columns, where the router left 61 shorts on M3
(``top-route-10``). One more ``VSS`` strap beside each wrap station's inner
row ends left 64 markers on M3 (``top-route-15``), so the grid does not have
it.

The core grid is cut back to the keep-out's edge on every layer. Inside the
keep-out the M9 straps that cross the PLL carry ``VDD_PLL`` (over the PLL
only, in the place of the cut ``VDD`` straps) and ``VSS``, seven of each,
and grids of single cuts join them to the PLL's M8 pins. The ``VSS`` straps
carry on across the halo and tie the PLL's ground to the core's.

The bumps are block pins of 1.6 um on M9. Each rail has a bump on every other
M9 strap of its net and every 10.8 um along it, with the ``VSS`` rows halfway
between the ``VDD`` rows, so each bump feeds about 117 um2. ``VDD_PLL`` has
one bump of its own and ``VSS`` one more, each 6.4 um tall with a shape on
each of the three straps of its net nearest the PLL's middle, midway between
the PLL's two pin bars of that net.
``build/ring_top/reports/bumps.txt`` lists every bump (net, layer, x, y).

The top's budget is 2% of the core rail and 2% on the PLL rail. On the
floorplan, with 99 mW drawn by each stop and the top's cells left out, the
drop was estimated as follows (``top-ir-05``).

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
   * - M7 every 10.8 um, M8 and M9 every 21.6 um, bumps every 43.2 um
     - 8.66%
     - 10.69%
   * - this grid
     - 1.65%
     - 1.69%

The sign-off's IR check on ``top-route-16``, with the stops' power and the
top's own cells, read 1.67% on ``VDD``, 1.72% on ``VSS`` and 1.09% on
``VDD_PLL``.
