cts-01: first clock trees of the stop
=====================================

The clock tree step (``flow/ring_stop/cts.tcl``) was brought up on the placed
databases of ``place-04`` (plan outline, 69%) and ``place-06`` (372 rows,
57%). Each tree below was built by ``clock_tree_synthesis`` with the clock
wires estimated on M5 and the SRAM clock pins taken off the clock net during
the build. Latencies are at the registers' clock pins after the constraints
were read again with propagated clocks, at SS (0.63 V, 100 C) with 5% OCV,
from ``report_clock_latency -scenes ss`` and ``mean_clock_arrival``.

SRAMs behind clock gates
------------------------

The first tree hung each SRAM clock pin on the nearest leaf net of the tree.
The search took any net whose loads were flops, so four SRAMs landed on the
subtrees of clock gates::

   cts: u_egress/g_bank\[0\].u_bank.g_one.u_mem.u_macro/wclk on clknet_3_0_0_u_ingress\/u_queue.g_beat\[4\].insert_clk, 3.0 um away

That changes the function, so the run was stopped. The leaves are now found
by walking down from ``clk`` through buffers and inverters only.

Balancing and long leaf nets
----------------------------

With BUFx12f alone, ICGx1 gates and clusters of 20 flops within 50 um, the
stop's flops were clocked from 120 to 390 ps. The tree builder treats the
107 clock gates as macro sinks with their subtrees' delay, builds them a tree
of their own (``clk``) beside the register tree (``clk_regs``), and then
balances the two with delay buffers. It put six of them (122 ps) in front of
the register tree, while the gated flops arrived at about 195 ps::

   [INFO CTS-0011]  Clock net "clk" for macros has 105 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3483 sinks.
   [INFO CTS-0036]  inserted 24 delay buffers

     1    3.7    9.8   24.1   24.1 ^ delaybuf_18_core_clk/Y (BUFx12f_ASAP7_75t_L)
     ...
    14   59.7   72.4   46.2  275.0 ^ clkbuf_4_0__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    20   24.0   33.5   73.4  348.4 ^ clkbuf_leaf_174_clk_regs/Y (BUFx12f_ASAP7_75t_L)

Three causes were found and fixed in turn:

* The egress write gate clocked 512 flops in all eight banks, and its subtree
  alone was deeper than the budget. Every gate over 80 flops is now cloned
  into gates of about 64 neighbouring flops (eight for the write gate).
* A regfile's two clock pins take 25 fF each, which slowed the leaf that they
  were hung on by about 100 ps. Each SRAM now gets its own buffer, fed from
  the input of the nearest leaf buffer.
* ICGx1 gates drove their subtrees slowly. They are sized to ICGx4 (LVT).

The last node of the H-tree still drives up to 21 leaf buffers over about
130 um of M5, and the wire alone adds up to 100 ps to the farthest leaf
(``clkbuf_leaf_104_clk_regs``, 105.7 ps with 10 fF of load).

Results
-------

Trees built on ``place-06``, before timing repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Settings
     - SS latency min / mean / max (ps)
     - SS flop skew (ps)
     - WNS / TNS (ps)
   * - e
     - ICGx4, BUFx12f to BUFx24, clusters of 40 within 25 um
     - 252 / - / 450
     - 198
     - -164.7 / -14,156
   * - f
     - as e, ``-no_insertion_delay``
     - 145 / - / 384
     - 239
     - -98.2 / -29,834
   * - h
     - clusters of 20 within 25 um, write gate split, SRAM buffers
     - 236 / - / 368
     - 132
     - -113.5 / -3,563
   * - i
     - as h, buffers every 40 um
     - 291 / 336 / 421
     - 130
     - -110.9 / -3,344
   * - k
     - as i, clustering chosen by the tool
     - 291 / 337 / 431
     - 140
     - -134.2 / -4,888
   * - n
     - as i, BUFx12f and BUFx16f only, clusters of 12 within 15 um
     - 282 / 336 / 427
     - 145
     - -155.9 / -7,405

Tree i was kept. After setup and hold repair (``make stop-cts`` on
``place-06``) the stage ended at:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Latency min / mean / max (ps)
     - Flop skew (ps)
   * - SS
     - -4.7 / -31.6
     - +16.8
     - 288 / 333 / 417
     - 129
   * - FF
     - +146.0 / 0
     - +1.1
     - 173 / 206 / 279
     - 106

Setup repair closed the clock gate enables, which started at -119.6 ps
(``u_ingress/u_queue.g_beat[4].u_insert_gate.u_icg/ENA``). Hold repair
inserted 8,234 buffers at 4,889 endpoints, most of them scan shift paths and
SRAM inputs, and utilization rose from 57% to 63%. The ten worst paths left
are the transmit data mux of port 0, whose bank select ``u_tx0.land_bank``
drives 64 bits through three levels of BUFx2.

Open
----

The stop's latency budget is 250 ps and its flop skew budget 80 ps. The best
tree misses them by about 85 ps (mean) and 50 ps. What is left is the
balancing delay in front of the register tree (about 60 ps) and the long
leaf-level nets of the H-tree. The next step is an own trunk with taps at
fixed places, built as the clock tree section of the closing notes describes,
not further settings of the builder. The per-corner latency report was added
to the script after this run, so the figures above come from a separate
session on the same database.
