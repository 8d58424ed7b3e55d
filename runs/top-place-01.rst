top-place-01: first placement of the top
========================================

The top's own logic was synthesized with the stop and the PLL as black boxes,
floorplanned around the early abstract of the stop (``3_place.odb`` of the
stop at its plan outline, 186.30 x 93.15 um) and placed, timing-driven, with
``repair_design``, ``repair_timing`` and detailed placement. Timing is at the
slow corner with 5% OCV, 30 ps setup uncertainty and ideal clocks, on the
functional constraints, with the stop's early Liberty view. The stop's view
rests on typical-only SRAM models and an unrouted stop, so every figure that
crosses a stop is an estimate.

.. figure:: ring_top_place.png
   :width: 100%

   The placed top of ``top-place-01``: west wrap station red, east wrap
   station orange, configuration injector blue, PLL control cyan, clock root
   white, stops violet (R0) and pink (R180), keep-out and channels dark red,
   bumps yellow.

Size
----

Synthesis gave 10,839 standard cells against the planned 13,000, and
placement 13,529 (2,238 of them port buffers), 1,985 um2 without taps, 39 of
them SLVT::

    10848 1.52E+03 ring_top
     5671  691.457 ring_cfg_injector
     2648  419.817 ring_wrap_west
     2346  387.536 ring_wrap_east

The die is 806.112 x 262.710 um, and cells, taps and macros fill 68% of the
core, almost all of it the stops.

Global placement in fences
--------------------------

The first global placement held each wrap stage, the injector and the clock
root in an inclusive region, as the stop does with its hop column. It stopped
at once::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [INFO GPL-0023] Placement target density:      -0.0500
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Six regions of a few hundred cells each, in a core that is 99% fixed or
empty, gave the placer a negative target density. The regions were dropped.
The wrap stations and the injector settle in their places without them,
because they hang between fixed stop pins and the west-edge pins.

Scan enable in the flow
-----------------------

The flow first read its own file with ``scan_en`` free and its shift budget of
1,000 ps against the core clock. Global placement then ended at
WNS -5,628 ps, every worst endpoint a stop's ``scan_en`` or an ``SE`` pin
behind an unbuffered net of 3,200 sinks. The flow now reads the functional
mode, in which ``scan_en`` is held low, and the shift paths are left to the
shift mode and to hold repair after the tree.

Reset gate and reference domain
-------------------------------

Two faults remained after repair. The core reset synchronizer's output
(``ports_open``) gates 34 output ports along all four edges, and the placer
pulled it 250 um west to the injector::

   u_reset_dist/ports_open$_DFF_PN0_ 125658 141210
   ...  10 buffers ...
   tx7_valid (out)    619.2 data arrival time     -115.4 slack (VIOLATED)

Its budget is 503.8 ps to the line ports and 378.8 ps to the management ports
on the west edge, so only the centre of the die serves both ends. The clock
root and the reset synchronizer are now fixed in the row just above the PLL's
keep-out.

The scan stitch also put the reference domain's eleven registers on chain 17
among core registers. Case analysis on ``scan_en`` does not switch off the
``SI`` arcs, so a core register then launched into a reference register with
no common period::

   u_pll_ctrl/hold_count[0]$_SDFFE_PP0P_/SI   7938.2   8069.9   -131.7 (VIOLATED)

The reference domain now keeps plain flops and stays off the chains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - units placed freely, reference domain on chain 17
     - -134.2
     - -953.1
     - ``tx7_valid`` (-115.4), ``hold_count`` ``SI``
   * - clock root and reset synchronizer fixed over the PLL
     - -131.7
     - -194.4
     - ``hold_count[0]`` ``SI`` (-131.7), ``mgmt_tx_valid`` (-30.2)
   * - reference domain off the chains
     - -32.8
     - -147.4
     - ``rx8_ready`` (-32.8)
   * - the same, rebuilt by ``make top-place`` on the abstract of the placed
       stop with its chains (``top-place-01``)
     - -29.9
     - -95.3
     - ``mgmt_tx_valid`` (-29.9)

In ``top-place-01`` four endpoints fail, all of them outputs behind the reset
gate::

   mgmt_tx_valid (output)   378.8  408.7  -29.9 (VIOLATED)
   rx8_ready (output)       503.8  533.3  -29.5 (VIOLATED)
   rx9_ready (output)       503.8  527.0  -23.2 (VIOLATED)
   mgmt_rx_ready (output)   378.8  391.6  -12.8 (VIOLATED)

One register cannot reach both ends of an 806 um die within these budgets on
the placement's wire estimate. Copies of the synchronizer's last stage near
each group of ports, or routing these nets on M6 and M7, would close them.
Every ring hop and wrap stage met its budget, the worst by 173.7 ps (into
``u_wrap_east``), and the stops' ``rst_n`` inputs by 35.3 ps. Hold was not
repaired and stands at -44.8 ps with ideal clocks.

Not run
-------

No clock tree, hold repair, routing or IR analysis has been run on the top.
The bump pitch is derived but not yet checked against the drop. An early
sign-off run on the placed database of the step before, with a configuration
kept outside the repository that adds the port and clock entries the top's
sign-off configuration still lacks, passed lock, taps, exceptions,
constraints and the SDC (SIGNOFF PARTIAL). It notes that the hold false path
from the PLL's lock needs the project's proof.
