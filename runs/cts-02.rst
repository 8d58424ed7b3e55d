cts-02: the stop's tree in SLVT, SRAM clocks ahead, chains by leaf
==================================================================

The stop was built again from synthesis at an ``EGRESS_DEPTH`` of 64
(34,180 cells) on the floorplan with the two queue halves stacked against the
west edge (``route-02``), and with a lockup latch at the end of each scan
chain. Placement (``place-08``) met setup at SS with +3.0 ps and 57.0%
utilization. The clock tree step was then run twice.

First attempt
-------------

The first tree used SLVT buffers and gates and otherwise the settings of
``cts-01``. Hold repair stopped on the buffer limit::

   [INFO RSZ-0046] Found 4155 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8283 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

``cts-01`` had already needed 8,234 buffers. The hold misses on the tree
before repair were counted by endpoint at FF:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before repair
     - Cause
   * - scan inputs (``SI``)
     - 936
     - the chains snake by place across 707 clock nets, so most links
       join two leaves with up to 100 ps between them
   * - SRAM inputs
     - 915
     - the write registers sit behind clock gates whose branches arrive
       about 60 ps before the ungated leaf that clocks the SRAM, and the
       SRAMs need 50 ps of hold
   * - other registers
     - 405
     -

A typical SRAM input before repair::

   147.9  clock network delay, u_ingress/u_queue.g_beat[6].write_beat[9]
    31.9  SDFHx1 clock to QN
    18.7  INVx1
   212.9  clock network delay, u_ingress/u_queue.u_high.u_ram/clk
    50.0  library hold time
   -71.6  slack (VIOLATED)

The run also showed that the lockup latch at a chain's end makes the
flow time ``scan_out`` in half a core cycle (-260.9 ps), which the flow's
constraints now cut, as the functional constraints do.

Fixes
-----

* ``flow/scan_reorder.tcl`` stitches the chains again after the tree, leaf by
  leaf. The leaves are taken in snake order by the centre of their flops,
  and the flops of each leaf in snake order. Scan inputs with a hold miss
  fell from 936 to 90, for the same chain lengths.
* Each SRAM's clock buffer takes the input of the leaf's parent, so the SRAM
  is clocked one stage ahead of the leaf. SRAM inputs with a hold miss fell
  from 904 to 638, and their mean slack from -42.3 to -26.6 ps. Two stages
  ahead gave 518 and -16.9 ps, but setup TNS before repair rose from -29,796
  to -36,073 ps, so one stage was kept.
* Hold repair may use the HB delay cells, which the platform bars with every
  xp cell.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - SS latency min / mean / max (ps)
     - SS skew (ps)
     - Utilization
   * - ``cts-01`` (depth 128, first floorplan)
     - -4.7 / -31.6
     - +16.8 / +1.1
     - 8,234
     - 288 / 333 / 417
     - 129
     - 63%
   * - ``cts-02``
     - +0.6 / 0
     - +23.6 / +7.1
     - 209
     - 208 / 261 / 321
     - 113
     - 60%

The mean latency of 261 ps is still above the stop's 250 ps budget, and the
spread of 113 ps exceeds the 80 ps skew budget by itself. The latest flops
are the ring output registers of the hop column (321 ps), the earliest the
insert register of the ingress (208 ps).
