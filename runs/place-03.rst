place-03: the reset and scan enable trees
=========================================

``place-01`` and ``place-02`` lost their worst paths on the reset's buffer
tree from synthesis (``BUFx2`` at a fanout of about ten). Two attempts to get
a better tree both failed, and each showed part of the cause.

Synthesis buffers removed
-------------------------

``floorplan.tcl`` ran ``remove_buffers`` before the scan swap::

   [INFO RSZ-0026] Removed 2622 buffers.

``repair_design`` then found one slew violation only and left the nets of
``rst_n`` and ``scan_en`` (7,800 sinks each) as chains of ``BUFx16f`` at a
fanout of two or three, more than ten deep::

     3   13.2   15.4   21.4  497.1 v load_slew1265/Y (BUFx16f_ASAP7_75t_SL)
     3   13.5   15.0   26.0  531.7 v load_slew1263/Y (BUFx16f_ASAP7_75t_SL)
     2   14.9   15.7   27.6  570.3 v load_slew1262/Y (BUFx16f_ASAP7_75t_SL)
     ...
    25   38.8   43.0   70.8  881.6 v clone6913/Y (BUFx16f_ASAP7_75t_R)
                70.9   19.4  901.0 v u_ctrl/port_threshold[0]$_SDFFE_PN0P_/SE

In the 372-row trial outline the run ended at WNS -102.6 ps and TNS
-282,058 ps. The same global placement in the plan's outline was repaired
twice more, once with ``set_max_fanout 24`` before ``repair_design`` and once
with ``repair_design -buffer_gain 4.0``. Both were worse after
``repair_design`` (WNS -1,970 ps and -1,428 ps, the worst endpoints on
``SE`` pins).

Synthesis buffers kept and upsized
----------------------------------

With the synthesis buffers back, every buffer under ``rst_n`` and
``scan_en`` was upsized to ``BUFx6f``. ``repair_timing`` then started from::

       0* | ... | -1515.991 | -2366.0 | -4372177.0 | 7078 | u_ingress/u_queue.descriptors\[1015\]$_DFF_P_/SE

and the path showed 34 ``BUFx16f`` in a row on ``scan_en``, all named
``load_slew`` and ``wire``, already in the global placement's database. The
scan swap connects the SE pins after synthesis, so ``scan_en`` has no tree
from synthesis, and the placer's timing-driven buffering, which it keeps at
the end by default, had chained its 7,800 pins. Both runs were stopped during
``repair_timing``.

Fix
---

* The synthesis buffers stay, and ``place.tcl`` upsizes the reset's tree to
  ``BUFx6f_ASAP7_75t_L`` before timing repair.
* ``global_placement`` drops its own buffering at the end
  (``-keep_resize_below_overflow 0``).
* ``flow/scan_enable_tree.tcl`` builds the scan enable's tree after global
  placement: the SE pins are grouped on a grid of 11 x 6 um regions, each
  region gets a ``BUFx6f`` at the centre of its pins, and each column of
  regions a ``BUFx12f`` fed from the port.
