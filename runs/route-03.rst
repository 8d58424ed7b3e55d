route-03: global routing with the bank channels blocked
=======================================================

The stop of ``cts-03`` (bank channels under soft blockages, ``rx0`` over the
ingress logic, group table at the south edge) was routed globally, with the
clock nets on the default rule from the start. The 30 rounds ended with more
overflow than before, and the overflow had moved from the egress banks to
the ingress::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              344589        206302           59.87%             4 /  0 / 623
   M4              444145        256940           57.85%             6 /  1 / 1673
   M5              550725        186589           33.88%             1 /  5 / 568
   M6              442313        219938           49.72%             4 /  1 / 1217
   Total          2310799       1236282           53.50%            16 / 10 / 4173

The bank channels held 5% of cells instead of 41%, and the tiles over the
banks fell to about 100 overflow. The placed cell area over regions of the
core showed why the ingress filled up:

.. list-table::
   :header-rows: 1

   * - Region (um)
     - ``place-08``
     - ``place-09``
     - ``place-10``
   * - egress above the banks (x 129 to 204, y 68 to 102)
     - 50%
     - 58%
     - 54%
   * - bank channels
     - 41%
     - 5%
     - 4%
   * - ingress (x 35 to 75)
     - 62%
     - 74%
     - 64%
   * - hop column (x 84 to 128)
     - 20%
     - 20%
     - 20%

The placer keeps every other cell out of the hop's region, which the hop
fills to 20%, so the rest of the core is placed at 78% of its free area.
A narrower region of 24 um failed global placement (``GPL-0301``,
utilization 510%), because the placer counts 2,194 um2 of fixed area into
the region whatever its width, and was dropped.

route-04: lower placement density
---------------------------------

``place-10`` lowered the global placement target from 0.65 to 0.55. The
ingress fell to 64% and the overflow after 30 rounds to 1,959::

   M2              344579        191926           55.70%             4 /  0 / 278
   M4              444145        239861           54.01%             4 /  0 / 519
   M5              550725        178831           32.47%             1 /  4 / 505
   M6              442313        216917           49.04%             3 /  0 / 629
   Total          2310789       1173896           50.80%            13 /  7 / 1959

The largest part (490) was vertical, over the north end of the queue
column (x 0 to 40 um, y 80 to 100 um), the rest horizontal along the hop
column's west edge. The port buffers of the ring pins explained the first:
the macros stand flush with the west and east edges, so 331 of the 560
input buffers had been legalized into the rows above the queues and along
the north edge, and 559 output buffers east of x = 170 um. Every ring wire
then ran from its pin up over a macro to its buffer and back down.

The ring ports now keep no port buffer (``flow/ring_stop/place.tcl``), since
each ring pin has one register behind it and repair buffers its wire where
needed. The run after that change is the next record.

route-05: no ring port buffers
------------------------------

``place-11`` dropped the 1,118 ring port buffers and placed at +4.2 ps and
56.5%. Its
tree (``cts-04``) ended at -1.5 ps (TNS -5.6 ps) at SS with hold met at both
corners. Global routing after 30 rounds::

   M2              344579        190877           55.39%             3 /  0 / 246
   M4              444145        239035           53.82%             3 /  0 / 485
   M6              442313        215525           48.73%             4 /  0 / 558
   Total          2310789       1161264           50.25%            12 /  3 / 1352

The overflow over the queue column was gone. Summed in 5 um columns, 1,322
of the 1,352 lay between x = 75 and 85 um, over the full height and all
horizontal: the column of the group table (x 75.4 to 83.8 um, at the south
edge since ``place-09``) and the hop column's west edge. Every ring wire and
every insert wire crosses that line into the hop column, and over 42 um of
its height the group table leaves them only M6. The group table therefore
returns to the north edge, and the receive ports move to 0.2 and 0.3 of the
width, between it and the queue column (``place-12``).

Clock tree trials on ``place-11``
---------------------------------

The stop's flops spread from 204 to 355 ps at SS, the latest being the hop's
stage B registers behind one long H-tree branch. Two settings of the tree
builder were tried on a copy, before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS latency min / max (ps)
   * - as built (``-distance_between_buffers 40``)
     - 204.3 / 355.4
   * - with ``-balance_levels``
     - 204.3 / 355.4
   * - ``-distance_between_buffers 20``
     - 240.5 / 390.6

Neither helped, so the spread needs a tree of the project's own (a trunk
with leaves placed by the hop column, as the top has) and stays open.

route-06: group table at the north edge
---------------------------------------

``place-12`` (group table at the north edge, receive ports at 0.2 and 0.3 of
the width) placed at +2.7 ps and 56.6%, and its tree (``cts-05``) met setup
(+1.6 ps) and hold (+10.8 ps SS, +7.9 ps FF), with the flops between 214
and 324 ps at SS. Global routing after 30 rounds left more overflow than
before, 2,827, of which 2,661 again lay between x = 75 and 85 um, now in the
south 60 um where no macro stands::

   M2              344516        195883           56.86%             4 /  0 / 560
   M4              444220        238518           53.69%             6 /  0 / 1035
   M6              442313        218815           49.47%             5 /  1 / 1133
   Total          2310982       1151324           49.82%            16 /  7 / 2827

The cell area in 3 um strips below y = 58 um showed the cause: 94 to 104%
between x = 76 and 85 um, against 17 to 22% inside the hop column to the
east. Among the flops in that strip were 324 of the egress's bank write
registers, 128 of its capture registers and 79 of the ingress insert
register, all of which take their data from, or hand it to, the hop's
stages. The placer keeps every cell that is not the hop's out of the
column, so they piled up against its edge. It also counts the 2,194 um2 of
the soft blockages over the bank channels into the column's fixed area,
which is why a narrower column failed in ``route-04``.

route-07: the hop's neighbours in the hop column
-------------------------------------------------

These registers were then placed in the hop column with the hop
(``place-13``: +0.6 ps, 56.5%; ``cts-06``: +2.7 ps SS, hold +19.0 ps SS and
+8.2 ps FF). Global routing got much worse, 12,816 after 30 rounds, with
9,519 of it between x = 80 and 90 um, now inside the column's west edge::

   M2              344366        222490           64.61%             9 /  1 / 2884
   M4              444220        285863           64.35%             9 /  1 / 6084
   M6              442313        223383           50.50%             7 /  0 / 2902
   Total          2310832       1286506           55.67%            27 / 17 / 12816

The placer drew the added registers to the column's west edge as well, so
the ring input, the egress write path and the insert path, some 1,700 bus
bits, still end within a few microns of one line. Moving the group table
north (``route-06``) and the registers into the column (``route-07``) were
both worse than ``route-05`` (1,352), so the flow returns to the floorplan
and placement of ``route-05``. The next attempt must spread the hop's own
registers across the column, for example by giving stage A, stage B and
the egress write registers columns of their own inside it, or let the ring
input enter the column at more than one height.
