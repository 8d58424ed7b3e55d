top-eco-04: the stop tree balanced and stop-pin hold padded after the last ECO pass
=====================================================================================

The flat timing of ``top-route-17`` (on ``route-20``'s views) missed setup by
15.2 ps at SS on the hop from ``u_stop1`` to ``u_stop2`` and hold at FF by
0.8 ps (functional mode, a reset stage into ``u_stop1``) and 2.4 ps (shift
mode, 17 port registers of ``u_stop1`` and ``u_stop6``). This run adds a
stage after the third ECO pass (``flow/ring_top/eco_balance.tcl``, make
target ``build/ring_top/5_6_balance.odb``) and lays out the top's final
layout and views again from ``top-route-17``'s routed database. The stop
(``route-20``) did not change.

Cause
-----

The stop tree's columns were balanced by the first ECO pass on the detailed
route's parasitics, where they stood within 8 ps. The later passes route
nets again beside their new cells, and the router's repair moves wires
nearby. Read from each pass's extraction, the third pass (shift mode)
changed three nets of the stop tree::

   net                          detailed route   final     change
   clknet_clkbuf_stop_west_2    1,580 ohm        2,451     +55%
   clknet_clkbuf_stop_west_3    3,982 ohm        5,160     +30%
   clknet_clkbuf_stop_east_3    4,518 ohm        6,306     +40%

The stop pins of column 1 (``u_stop1``, ``u_stop6``) then saw the clock
about 9 ps after the other columns at both corners (stop pins at SS 251.0,
260.2, 250.5 and 249.6 ps, at FF 183.0, 191.7, 183.0 and 182.1 ps, from the
routed top with the stop's views). No new cell stood beside a stop tree
buffer after the third pass, so the nets were not taken off as neighbours.

The late column explains all three misses. The hops from ``u_stop1`` to
``u_stop2`` and from ``u_stop5`` to ``u_stop6`` cross from the west branch
to the east one, with only ``clkbuf_stop_root`` in common. Their
reconvergence credit is 11.6 ps, against about 26 ps for a hop within one
branch, so they start about 15 ps behind the other hops, and 9.7 ps of
early capture put ``u_stop2``'s hop at -15.2 ps. At FF the late column
takes hold margin from every path into ``u_stop1`` and ``u_stop6``. In
addition, a stop's timing view holds its internal clock latency as a fixed
check value, which the top's 5% derates do not reach, so the top's own
sessions read about 10 ps more hold at a stop pin than the flat timing does
(the reset stage into ``u_stop1``: +10.1 ps in the top's session, -0.8 ps
flat).

Fix
---

The new stage extracts the third pass's database in a session of its own,
then:

1. swaps stop tree buffers to a slower threshold voltage, one swap a round,
   taking the swap that lowers the columns' standard deviation at SS most.
   A swap keeps the cell's footprint and pins, so no wire changes.
2. gives the top's cells on every hold path into a stop pin slower threshold
   voltages, nearest the stop first, until the path has the flow's 10 ps
   margin plus 5% of the stop's longest internal clock path at FF (201.3 ps
   in the view, so 20.1 ps), as long as every setup path through the cell
   keeps 20 ps at SS.

::

   balance: columns at SS 251.2 260.3 250.7 249.7 ps, spread 10.6 ps
   balance: columns at FF 183.1 191.7 183.2 182.2 ps, spread 9.6 ps
   balance: clkbuf_stop_east_1 BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L, spread 9.1 ps
   balance: clkbuf_stop_column0 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, spread 5.6 ps
   balance: clkbuf_stop_east_2 BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L, spread 2.6 ps
   balance: 3 swaps, columns at SS 257.6 260.2 260.0 259.0 ps, spread 2.6 ps
   balance: columns at FF 185.4 191.7 186.3 185.2 ps, spread 6.5 ps
   balance: stop pins keep 20.1 ps of hold at FF (stop tree 201.3 ps at FF)
   balance: 28 stop pins below the hold target at FF
   balance: 28 hold swaps, 18 stop pins still below the target

The 28 stop pins were ``rst_n`` of ``u_stop1`` and ``u_stop5`` (10.1 and
12.5 ps before, 18.3 and 20.4 ps after, the reset stage flop and its
inverter to RVT) and line port inputs whose port buffer went from LVT to
RVT (``u_stop1/rx0_data[60]`` 12.3 to 14.4 ps). The 18 pins left below the
target have no slower cell on the top's side of the path. Column 1 cannot
be made earlier this way, because its buffers are SLVT already, so it stays
about 6 ps late at FF.

Three first versions of the stage failed and were mended before this run:
``-slack_max`` was given in seconds, so no pin was found; the path's pin
list runs from the endpoint back through the launch clock's path, so the
first hold step swapped the clock root and the shared delay chain and the
step now stops at the path's startpoint; and a balance by the columns'
spread made one swap only, because one column alone cannot narrow the
spread when two others stand as early.

Second attempt, not kept
------------------------

The stage first also routed the three lengthened nets again, alone, before
the balance (commit 790a128). The route took 25 minutes on 8 threads and
left no marker, and the nets came back to their first resistance (west_2
1,580 ohm, west_3 3,985 ohm). The columns then stood within 2.8 ps at SS
(243.1, 243.0, 241.8, 240.4 ps) and 2.6 ps at FF, so no swap was made, but
every column now reached its stops about 8 ps earlier at FF than before,
while the top's registers stayed where the first pass had put them. The
flat check read::

   func ss    setup -5.4 ps (8 failing), hold +26.1 ps
   func ff    hold -5.1 ps (2 failing: u_wrap_west/mid_payload[511], [456])
   shift ff   hold -5.1 ps (2 failing, the same)
   clock      SS 454.1 to 535.8 ps, skew 81.7 ps; FF 319.3 to 392.8 ps, skew 73.5 ps

The failing hold paths run from ``u_stop7``'s ring outputs into the west
wrap station's second stage, launched 65 ps before the wrap station's
register at FF. The step was taken out again (commit 64e8b3a).

Results
-------

The stage and the final layout and views were made with ``make top-final
top-views`` at commit 64e8b3a (eight threads). The final report reads setup
+26.0 ps at SS and hold +9.2 ps at FF (``top-route-17``: +21.7 and +9.2).

Flat timing and clock tree (``make checks``, the routed netlists and their
extracted parasitics):

==========================  ======================  ======================
Flat check                  ``top-route-17``        ``top-eco-04``
==========================  ======================  ======================
func SS setup               -15.2 ps (3 failing)    -7.0 ps (4 failing)
func SS hold                +33.8 ps                +34.0 ps
func FF hold                -0.8 ps (1 failing)     +2.9 ps
shift SS hold               +10.3 ps                +14.4 ps
shift FF hold               -2.4 ps (17 failing)    +1.7 ps
insertion at SS             463.4 to 552.5 ps       472.0 to 552.4 ps
skew at SS / FF             89.1 / 88.9 ps          80.5 / 88.9 ps
pin minus port registers    +5.1 / -28.4 ps         -1.0 / -30.5 ps
==========================  ======================  ======================

The four setup misses are the two crossing hops, now alike::

   u_stop2/u_hop/rx_payload[271]  -7.0 ps    u_stop6/u_hop/rx_payload[271]  -6.6 ps
   u_stop2/u_hop/rx_payload[221]  -4.1 ps    u_stop6/u_hop/rx_payload[221]  -3.6 ps

The other hops meet setup by 6.3 ps or more. The miss stays open in
``signoff/pending``. It is set by the tree's shape: any two-branch tree
over four columns puts one hop of each row across its root, and with the
columns balanced the derates on the two branches below the root cost those
hops about 15 ps that the other hops do not pay.

Sign-off: ``signoff run signoff/ring_top.toml -j 12 --record``, with
``route-20``'s run under ``build/signoff/ring_stop``, on this layout::

   SIGNOFF PASS ring_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup   func SS +37.8 ps (rx5_data[8] to u_stop2)   shift SS +680.0 ps
   hold    func FF +9.8 ps                            shift FF +2.4 ps (mgmt_rx_data[17])
   IR      VDD 1.67%, VSS 1.70%, VDD_PLL 1.09%
   DRC     0 markers on 517 windows; clock slew at TT 41.3 ps

The project's other checks passed on this layout: scan shift through all
18 chains (chain 16 with 1,620 flops, 0 failing), four-state, the PLL
keep-out (0 cells, 0 signal shapes) and the Vt mix (top SLVT 482 of 16,166
cells, 3.0%; the stage took three SLVT buffers to LVT).

What was not run
----------------

``make signoff`` was not run as one command. The stop was not rebuilt; its
sign-off is ``route-20``'s.
