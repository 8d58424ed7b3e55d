Stop floorplan
==============

The stop partition ``ring_stop`` is placed eight times in the top, in two rows
of four. In its own R0 orientation the ring enters on the west edge and leaves
on the east edge, the line ports face north and the clock, reset and scan pins
face the spine in the south. The hop column (stages A and B and the one-cycle
decision between them) stands at the centre, the ingress macros fill the west
half and the egress banks the east half.

.. figure:: ../runs/ring_stop_place.png
   :width: 100%

   The placed stop of run ``place-14``, cells coloured by unit: hop red,
   ingress blue, egress green, stop control orange, macros violet (R0) and
   pink (MY).

The scripts are ``flow/ring_stop/floorplan.tcl`` (outline, rows, tracks, scan
flops, taps), ``macros.tcl``, ``pins.tcl``, ``pdn.tcl``, ``global_place.tcl``
and ``place.tcl``. Every object is found by query, macros by their master and
the ring stage registers by their connection to the ring pins, so the scripts
follow the RTL without a list of instances.

Outline
-------

The outline is a 2:1 die on the site grid (0.054 um) and the row grid
(0.27 um). The core sits four rows (1.08 um) inside the die, which leaves room
for the pin shapes outside the power straps. Utilization counts standard
cells, taps and macros over the core area after placement with scan flops and
before the clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Two ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 3,112.2
     - LEF
   * - One ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 351.1
     - LEF
   * - Nine ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,528.1
     - LEF
   * - Macros in all
     - 5,991.4
     -
   * - Standard cells with scan flops, port buffers, repair and taps
     - 5,420 to 5,680
     - placed runs ``place-02`` to ``place-07``

The plan's outline of 186.30 x 93.15 um (core 184.14 x 90.99 um, 16,755 um2)
was sized for about 3,600 um2 of cells. The RTL holds about 7,700 flops
(SDFHx1 alone takes 2,810 um2), so it places at 68% there (runs
``place-01``, ``place-02`` and ``place-04``). For 56% the core must be at
least (5,991 + 5,420) / 0.56 = 20,380 um2 (``place-02``). At 2:1 that is 372 rows
(100.44 um) by 3,760 sites (203.04 um), 20,393 um2, in a die of
205.20 x 102.60 um, which is the stop's outline in ``setup.tcl``. Note that
the top's floorplan must grow with it, by 4 x 18.9 um along the rows and
2 x 9.45 um across them. A trial outline is selected by its number of rows
with ``CORE_ROWS``, and ``CORE_ROWS=337`` gives the plan's.

Macros
------

Every signal pin of the three macros is on one vertical M4 edge, the west edge
in R0 and the east edge in MY. The macros are therefore paired pin to pin
across common channels and placed back to back between pairs, so that no pin
edge faces another macro's back. Only R0 and MY are used.

* Ingress: the two queue halves stand one above the other against the west
  edge, both in MY, so that their pins face east into the ingress logic. The
  group table stands in R0 at the south edge against the hop column, with its
  pins facing west into the same logic, and leaves the way down from the
  receive pins clear. The first floorplan paired the queue halves across one
  16.2 um channel, and about 1,030 pins did not route there (run
  ``route-01``).
* Egress: the eight banks stand in columns of two, flush with the south edge,
  paired MY and R0 across a channel, and the two pairs stand back to back
  against the east edge. The links memory stands alone in R0 west of the first
  pair, back to back with it, and faces the hop column.

The bank channels are 16.2 um (300 sites) and carry soft placement
blockages. Global placement had filled them with egress logic, whose wires
then crossed the banks on M6 and overflowed there (run ``route-02``), so
only repair and legalization put cells into a channel. The macros have a halo of 1.08 um
beside their pin edges and 0.54 um above and below, in which rows are cut. A
channel then keeps rows of 14.04 um, and rows under 14 um beside a macro get
no tap cells. The rows in front of each pin edge take the hold buffers that
the SRAMs' 50 ps hold time needs, about five for each input. Five BUFx2 take
about 0.37 um2, so the 4 x 82 live inputs of a bank pair need about 120 um2 of
the 948 um2 of rows in their channel (the 64 ``wmask_in`` pins of each bank
are tied), and the 264 inputs of each queue half about 100 um2 in the open
ingress area in front of it.
The pin escapes go over the macros on M5 and M6, which the macros leave free.

Hop column
----------

``hop_stages.tcl`` finds the gap between the last ingress macro and the first
egress macro and places the two ring stages in it before global placement.
Each stage A register stands in the row of its ``ring_in`` pin and each stage
B register in the row of its ``ring_out`` pin, so every ring wire runs
straight along its row between the pin and its register. The registers are
found from the ring pins by connectivity (``ring_registers.tcl``). A ring
input reaches its register directly or through the reset gate, and a ring
output leaves its register through an inverter.

About 2.1 ring bits share each row, so each stage spreads its registers over
three lanes 3 um apart, which holds them at about 30% density. The stages
stand 8 um apart on either side of the column's centre, stage A on the west
side. The gap between them takes the decision logic and the insert select,
and the placer puts the egress write registers, the insert register and the
rest of the hop freely around them. The registers are fixed during global
placement only, so that legalization can still move one that repair has
resized.

The column was first a placement region for every cell under ``u_hop``. The
placer kept all other cells out of it, so the hop filled it to 20% while the
registers that the hop feeds, and the ring input, piled up against its west
edge and overflowed the global route there (see the run records
``route-03`` to ``route-07``).

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Pitch
     - Span
   * - ``ring_in_*`` and ``ring_out_*`` (560 each)
     - west and east, M6, each ``ring_out`` bit at the height of its ``ring_in`` bit
     - 0.128 um (two M6 tracks)
     - 71.7 um, centred
   * - ``rx0_*``, ``rx1_*``, ``tx0_*``, ``tx1_*`` (67 each)
     - north, M5, receive over the ingress logic and transmit over the egress half
     - 0.192 um (four M5 tracks)
     - 12.9 um per port, centred at 1/4, 3/8, 5/8 and 7/8 of the core
   * - ``clk``, ``rst_n``, ``scan_*``, ``stop_id*`` (11)
     - south, M5, ``clk`` at the centre
     - 0.96 um
     - 9.6 um

The ring pins are on M6 because the macros stand flush with the west and east
edges and block M1 to M4 there. On each edge the header sits in the middle of
the payload, nearest the decision logic.

Power grid
----------

The grid has M1 and M2 rails (18 nm) along the rows, M5 straps of 0.12 um at
0.072 um spacing and M6 straps of 0.288 um at 0.096 um spacing, both at a
pitch of 5.4 um, and vias M1-M2, M2-M5 and M5-M6. The straps cross the whole
core, macros included. The macros carry their supply on M4 rails, and a macro
grid adds M4-M5 vias where the M5 straps cross them. The pitch of 5.4 um is
under the narrowest macro's width (8.37 um on the site grid), so every macro
is crossed by at least one VDD and VSS pair. The M6 straps are the stop's
supply pins, and the top joins them from M7. Signals route on M2 to M6, the
clock on M4 to M6, as the specification's routing limits allow.

The static drop has not been analysed yet. Each M6 strap is a pin and the
top feeds it along its whole length, so the drop inside the stop is mostly the
M2 rails' between M5 straps.

Scan
----

Synthesis maps every register to ``DFFHQNx*``, and the floorplan step swaps
each for its ``SDFHx*`` twin with ``scan_en`` on its SE pin. After global
placement the flops are split at their median x into two chains, each
snaking through columns of 10 um, from ``scan_in[n]`` to ``scan_out[n]``.
SDFH has only a QN output, so the chains invert at every stage. The stop has
no synchronizers, so no flop stays a plain flop.

Because the SE pins are connected after synthesis, ``scan_en`` has no buffer
tree of its own, and neither the placer nor ``repair_design`` builds a usable
one for 7,800 pins (run ``place-03``). ``flow/scan_enable_tree.tcl`` builds it
after global placement. The SE pins and the clock gates' test enables are
grouped on a grid of 11 x 6 um regions, about 25 scan flops each at 56%
utilization. Each region gets a ``BUFx6f`` at the centre of its pins, and each
column of regions a ``BUFx12f`` at the centre of its leaves, fed from the
port. The reset keeps the tree that synthesis built for it, upsized to
``BUFx6f`` before timing repair.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database. It reports each check as it runs and fails on any miss:
utilization within 4 points of 56%, macro count, orientation (R0 or MY),
inside the core and fixed, no overlap, pin edges facing a channel, no cell
inside a macro's halo, every stage A and B register in the hop column and
their centre within 10 um of the core's, every pin on its edge and
each ``ring_out`` bit at its ``ring_in`` bit's height, routing and supply
layers against the specification's limits, scan flops only, ``scan_en`` on
every scan flop and clock gate, and both chains traced from ``scan_in`` to
``scan_out`` over every scan flop. ``make check-floorplan-bad`` rotates a macro
to R90, moves ``ring_out_header[0]`` to the north edge and moves one stage A
register to the west edge, and passes only if the check names each of the
three faults on that database. ``make check-flow`` reads the flow's,
the functional and the shift constraints on the placed database and fails on
a name that matches nothing, an unconstrained endpoint or an unconnected
supply pin. On the placed stop of ``place-14`` every check passed, and the
bad database failed seven of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-06`` (hop region)
     - ``place-07`` (plan's outline)
     - ``place-14`` (stages in bit slices)
   * - Utilization after placement
     - 57.2%
     - 69%
     - 56.1%
   * - WNS / TNS at SS, ideal clocks (ps)
     - +6.8 / 0
     - +8.0 / 0
     - +3.1 / 0
   * - Standard cells with taps (um2)
     - 5,683
     - 5,620
     - 5,450
   * - SLVT share of cells
     - 0.2%
     - 0.1%
     - 0.0%

``place-06`` and ``place-14`` use the stop's outline of 205.20 x 102.60 um.
The clock tree and routing of ``place-14`` are in the run records
(``cts-07`` and ``route-08``).
