Runs
====

Each run of the stop partition that decided something has a record here. The
figures are at the slow corner (SS) with 5% OCV, 30 ps setup uncertainty and
ideal clocks after placement, from ``report_worst_slack`` and ``report_tns``
on the flow's constraints. Hold is the worst hold slack over both corners
before the clock tree, with ideal clocks. Utilization counts standard cells,
taps and macros over the core. No run has reached global routing yet, so
overflow and DRC counts are not available. The SRAM views are typical only,
so every figure that involves a macro's timing rests on them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells at synthesis
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - ``place-01``
     - detailed placement
     - 34,903
     - 186.30 x 93.15
     - -41.3
     - -4,377
     - -11.8
     - not run
     - not run
     - 68.1%
   * - ``place-02``
     - detailed placement
     - 35,679
     - 186.30 x 93.15
     - -33.8
     - -2,648
     - -11.6
     - not run
     - not run
     - 68.1%
   * - ``place-03``
     - stopped in timing repair
     - 35,679 less 2,622 buffers
     - 205.20 x 102.60
     - -102.6
     - -282,058
     - -11.7
     - not run
     - not run
     - 57%
   * - ``place-04``
     - detailed placement
     - 35,400
     - 186.30 x 93.15
     - -71.3
     - -15,890
     - -11.6
     - not run
     - not run
     - 69%
   * - ``place-05``
     - detailed placement
     - 35,227
     - 205.20 x 102.60
     - -44.1
     - -30,077
     - -11.8
     - not run
     - not run
     - 57%
   * - ``place-06``
     - detailed placement
     - 35,255
     - 205.20 x 102.60
     - +6.8
     - 0
     - -11.7
     - not run
     - not run
     - 57.2%
   * - ``place-07``
     - detailed placement
     - 35,216
     - 186.30 x 93.15
     - +8.0
     - 0
     - -11.2
     - not run
     - not run
     - 69%
   * - ``top-place-01`` (top)
     - detailed placement
     - 10,839
     - 806.11 x 262.71
     - -29.9
     - -95.3
     - -44.8
     - not run
     - not run
     - 68%

Records:

* ``bringup.rst``: faults of the flow found before the RTL landed.
* ``place-01.rst``: first placement, the reset tree and the outline.
* ``place-03.rst``: two failed attempts at the reset and scan enable trees.
* ``place-04.rst``: the scan enable tree and the derived outline.
* ``top-place-01.rst``: first placement of the top on the stop's early abstract.
* ``place-06.rst``: placed timing met, worst paths and checks.

``ring_stop_place.png`` is the layout of ``place-06``, made by ``make image``
(``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``) from its
placed database.

``ring_top_place.png`` is the layout of ``top-place-01``, made by
``make top-image`` (``flow/ring_top/layout_boxes.tcl`` and
``flow/ring_top/layout_image.py``) from its placed database.
