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
