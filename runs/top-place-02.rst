top-place-02: derived stop outline and copies of the port gate
==============================================================

The stop's outline changed to 205.20 x 102.60 um (372 rows). The stop's
abstract was written again from its placed database (``make stop-abstract``),
and the floorplan derived the top's outline from it. The channel, the spine
and the margins follow the same rules as in ``top-place-01``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-place-01``
     - ``top-place-02``
   * - Stop outline (um)
     - 186.30 x 93.15
     - 205.20 x 102.60
   * - Channel (um)
     - 5.076
     - 5.184
   * - Die (um)
     - 806.112 x 262.710
     - 882.144 x 280.800
   * - Cells at synthesis
     - 10,839
     - 10,863
   * - Utilization (cells, taps and macros over the core)
     - 68%
     - 70%
   * - WNS / TNS at SS (ps)
     - -29.9 / -95.3
     - +5.5 / 0
   * - Worst hold with ideal clocks (ps)
     - -44.8
     - -47.4

Port gate
---------

In ``top-place-01`` the four failing endpoints were outputs behind the single
core reset synchronizer flop, whose output gates 34 ports on all four edges::

   mgmt_tx_valid (output)   378.8  408.7  -29.9 (VIOLATED)
   rx8_ready (output)       503.8  533.3  -29.5 (VIOLATED)

One flop can't sit within reach of both the west edge and the far ends of
the north and south edges. The synchronizer's last stage now has a copy for
each group of ports (``ports_open`` for the management ports,
``line_ports_open[s]`` for stop s's line ports) and one that starts the
stage chains (``release_n``). All copies share the clear and the stage
before them, so the ports open at the same edge as before. Synthesis keeps
the copies apart, and ``global_place.tcl`` fixes each one in the first row
inside the edge, at the centre of the pins that it gates::

   place: u_reset_dist/ports_open$_DFF_PN0_ fixed at 1.19 143.37 um beside mgmt_rx_ready mgmt_tx_valid
   place: u_reset_dist/line_ports_open[0]$_DFF_PN0_ fixed at 119.23 279.45 um beside rx0_ready rx1_ready tx0_valid tx1_valid
   place: u_reset_dist/line_ports_open[4]$_DFF_PN0_ fixed at 763.07 1.08 um beside rx8_ready rx9_ready tx8_valid tx9_valid

Every gated output now meets its budget, and the worst path of the placed top
is the PLL's lock into the clear of the farthest copy, against its 500 ps
bound::

   u_reset_dist/line_ports_open[3]$_DFF_PN0_/RESETN   515.0  509.5    5.5 (MET)

The worst register path has 21.8 ps (``u_wrap_west/mid_header[45]``).

The testbench was run on the changed RTL as the sign-off runs it
(``signoff run signoff/ring_top.toml --only lock,design,bench``), and on the
RTL before the change in a scratch copy. Both gave the same result: design
passed, and 13 of the 14 runs passed with the same figures
(0.087 cells per cycle, hop load 0.5556, no drops, loop 20 cycles, idle
latency 24 cycles). The run ``+test=refuse`` fails in both, at the same edge,
on the stop's behaviour::

   ERROR edge 14341: 57 cells not delivered after refusals

Reset chains
------------

Synthesis merges equal registers, so the eight chains of reset stages would
become one. The frontend reads the copies, which have an asynchronous clear,
as async-load flops, which ``synth.tcl`` now maps and keeps like the plain
stages. The netlist holds eight chains of three stages, ``top_stage`` and
the ten copies.

Not run
-------

The scan chains were stitched as before (two chains of 1,603 flops), but no
scan shift simulation was run on this netlist.
