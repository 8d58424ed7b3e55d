Constraints
===========

The ring runs on one core clock of 1.125 GHz (888.8 ps) from the fabric PLL.
The stop partition ``ring_stop`` is timed alone against port budgets, and the
top level ``ring_top`` against the customer's budgets at its own ports. Every
constraint file is in ps and fF and lives under ``constraints/``, one folder
for each level, with one file for each clock and each interface.

Modes and files
---------------

Each mode has one entry file, which sources the clock, the case analysis, the
environment and then the interfaces, in that order. The stop's port budgets
and the top's scan port budgets call ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, so they must come after clocks, case analysis and
loads.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Entry file
     - Clock on ``clk`` or its source
     - Case analysis
   * - ``ring_stop``
     - functional
     - ``ring_stop/func.sdc``
     - ``core_clk``, 888.8 ps, port ``clk``
     - ``scan_en`` = 0
   * - ``ring_stop``
     - scan shift
     - ``ring_stop/shift.sdc``
     - ``scan_clk``, 10,000 ps, port ``clk``
     - none, ``scan_en`` is free
   * - ``ring_stop``
     - flow
     - ``ring_stop/flow.sdc``
     - ``core_clk``, 888.8 ps, port ``clk``
     - none
   * - ``ring_top``
     - functional
     - ``ring_top/func.sdc``
     - ``core_clk`` 888.8 ps on ``u_pll/clk_out``, ``ref_clk`` 8,000 ps on port ``ref_clk``
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``ring_top``
     - scan shift
     - ``ring_top/shift.sdc``
     - ``scan_clk``, 10,000 ps, port ``scan_clk``, and ``ref_clk`` at the PLL
     - ``scan_mode`` = 1
   * - ``ring_top``
     - flow
     - ``ring_top/flow.sdc``
     - as functional
     - ``scan_mode`` = 0, ``scan_en`` = 0

The stop's flow file leaves ``scan_en`` free, so that placement and timing
repair see the shift paths at the core clock's period, which covers the 10 ns
scan clock. The top's flow file reads its functional file unchanged, with
``scan_en`` held low. The last ECO pass of each level reads the level's shift file instead, and repairs hold
on the scan inputs and the slew of the scan enable and ``scan_mode`` nets,
which the functional file holds constant. Every ECO pass lifts the case
analysis of ``scan_mode`` and ``scan_en`` for its slew repair alone, since
the repair passes over a net with a set value.
The sign-off modes hold the test inputs by case analysis. In the stop,
``scan_mode`` reaches no logic and has no case analysis. Note that ``scan_en``
is left free in the stop's shift mode as well, so that both the shift and the
capture paths are timed at the scan clock. Holding it at 1 would also stop
OpenSTA from passing clock edges through the ICG cells, whose ``SE`` it feeds.

Every mode sets 30 ps setup and 8 ps hold uncertainty (which includes the
PLL's 12 ps period jitter) and derates of 5% early and late on cells and nets.
The SRAM macros have a typical view only, so their cells are derated by 10%.
The clock pins have no driving cell, because a timing model written from the
file would otherwise count the driver into every arc. After the clock tree is
built, the flow sets ``clock_tree_built`` to 1 and reads the file again, which
propagates the clocks and moves the reference of each budget that counts
from the mean clock arrival to the register nearest it.

Stop port budgets
-----------------

Every budget counts from the mean clock arrival at the stop's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay max / min (ps)
     - Output delay max / min (ps)
     - Left inside the stop (ps)
   * - ``ring_in_*``
     - 450 / 30
     -
     - 408.8
   * - ``ring_out_*``
     -
     - 450 / -30
     - 408.8
   * - ``rx*_data``, ``rx*_valid``, ``rx*_last``, ``tx*_ready``
     - 380 / 0
     -
     - 478.8
   * - ``rx*_ready``, ``tx*_data``, ``tx*_valid``, ``tx*_last``
     -
     - 380 / 0
     - 478.8
   * - ``rst_n``
     - 250 / 30
     -
     - 608.8
   * - ``scan_en``, ``scan_mode``, ``scan_in*``
     - 400 / 30
     -
     - 458.8
   * - ``scan_out*``
     -
     - 400 / -30
     - 458.8
   * - ``stop_id*``
     - 0 / 0
     -
     - 858.8

Ring hop
   Stage B of one stop and stage A of the next both sit in their stops' hop
   columns, so a hop crosses half of each stop and the channel of at most
   10 um between them. The period less setup uncertainty is 858.8 ps. The
   channel gets 40 ps (the output buffer, the 10 um wire and the next stop's
   pin load), and each stop gets half of the rest, 408.8 ps, for clock to
   output and about 93 um of buffered wire. The arrival at ``ring_in`` is
   then 408.8 + 40 = 448.8 ps, rounded up to 450, and the same figure is the
   output delay of ``ring_out``. The two budgets add up to the period:
   408.8 + 450 = 858.8 ps. For hold, a sending stop must hold ``ring_out``
   for 30 ps after the edge (output delay -30 ps), and the receiving stop takes
   30 ps as its earliest arrival.

Line ports
   The customer's budget is 355 ps at the top's own ports, and the top's wire
   from its pin to the stop's north edge adds 25 ps, so each line port of the
   stop has 380 ps outside. ``tx*_ready`` drives the output registers' load
   enable directly (a registered copy would lose or repeat a beat), which
   leaves 888.8 - 380 - 30 = 478.8 ps for the enable's fanout of 66 flops.

Reset and test
   The top's last reset stage for each stop must stand in the spine below the
   stop's ``rst_n`` pin, so that clock to output and about 30 um of wire
   arrive within 250 ps. That leaves 608.8 ps for the reset's fanout to the
   stop's 7,700 flops, which the synthesis tree needs (runs ``place-01`` to
   ``place-04``). The scan ports come from the top's test registers beside
   the spine, about 100 um away, and 400 ps outside leaves 458.8 ps for the
   scan enable tree. ``stop_id`` is tied to constants at the top, so it
   arrives with the edge and never changes.

Loads are 2 fF on ``ring_out`` (the next stop's pin and the channel) and 4 fF
on the line and scan outputs. Data inputs are driven by ``BUFx4_ASAP7_75t_R``.

Top level
---------

The top's files are in ``constraints/ring_top/``, one for each clock and
each interface, and each mode's entry file sources them in this order.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``func.sdc``
     - functional mode: ``core_clk.sdc``, ``ref_clk.sdc``, ``scan_mode`` = 0
       and ``scan_en`` = 0, then ``environment.sdc``, the port files,
       ``crossings.sdc`` and the cut of the scan data ports
   * - ``shift.sdc``
     - scan shift mode: ``scan_clk.sdc``, ``ref_clk.sdc``, ``scan_mode`` = 1
       with ``scan_en`` free, then the same files as functional mode
   * - ``flow.sdc``
     - read by the flow, which sources ``func.sdc`` unchanged
   * - ``core_clk.sdc``
     - ``core_clk`` (888.8 ps) on the PLL's output pin ``u_pll/clk_out``,
       30 ps setup and 8 ps hold uncertainty, and ``core_clk_out`` as a
       generated clock of the same period on its port
   * - ``ref_clk.sdc``
     - ``ref_clk`` (8,000 ps) on its port, with the same uncertainty
   * - ``scan_clk.sdc``
     - ``scan_clk`` (10,000 ps) on its port, with the same uncertainty, and
       ``core_clk_out`` generated from it
   * - ``environment.sdc``
     - propagated clocks once the tree is built, derates of 5% early and
       late on cells and nets, ``BUFx4_ASAP7_75t_R`` driving every input
       (clocks too) and 4 fF on every output
   * - ``port_reference.sdc``
     - the clock that the line and management budgets count from
   * - ``line_ports.sdc``
     - line ports (``rx*``, ``tx*``)
   * - ``mgmt_ports.sdc``
     - management stream (``mgmt_*``)
   * - ``test_ports.sdc``
     - ``scan_in*``, ``scan_en`` and ``scan_out*``
   * - ``crossings.sdc``
     - bounds on the PLL's lock and the two reset pins

The clock root's muxes pass the PLL output and ``ref_clk`` when
``scan_mode`` is 0, and ``scan_clk`` to both domains when it is 1. In
functional mode the line and management budgets count from the rising edge
of ``core_clk_out`` at its pin, the generated clock that ``core_clk.sdc``
creates on that port (``-clock core_clk_out``). With the tree built, its
latency is the propagated delay from the PLL output to the pin. The scan
port budgets, and in shift mode the line and management budgets too, count
from the mean arrival of ``port_clock`` at the top's registers
(``at_mean_arrival``), ``core_clk`` in functional mode and ``scan_clk`` in
shift mode.

The flow loads both corners in one session, and there the latency of a
generated clock at its pin is the slow corner's at the fast corner too. Flow
sessions therefore set ``flow_corners``, and ``port_reference.sdc`` then
counts the same budgets from ``port_clock`` at the output of the port buffer
that drives ``core_clk_out`` (``-reference_pin``), which the master clock
reaches at each corner's own latency. Sign-off, the flat timing and the
hand-off SDC read the files without it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``rx*_data``, ``rx*_valid``, ``rx*_last``, ``tx*_ready``
     - 355 / 0
     -
   * - ``rx*_ready``, ``tx*_data``, ``tx*_valid``, ``tx*_last``
     -
     - 355 / 0
   * - ``mgmt_rx_data``, ``mgmt_rx_valid``, ``mgmt_rx_last``, ``mgmt_tx_ready``
     - 480 / 0
     -
   * - ``mgmt_rx_ready``, ``mgmt_tx_data``, ``mgmt_tx_valid``, ``mgmt_tx_last``
     -
     - 480 / 0
   * - ``scan_in*``, ``scan_en``
     - 1,000 / 0
     -
   * - ``scan_out*``
     -
     - 1,000 / 0

The line and management budgets are the same in both modes, as the top's
sign-off configuration requires, and are timed against ``core_clk_out`` at
its pin in functional mode, as its locked limits require. The reset pins (``core_rst_n``,
``ref_rst_n``) and ``scan_mode`` have no input delay, and ``core_clk_out``
has no output delay.

Exceptions
----------

Each exception below has its reason written above it in the file.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``ring_stop/func.sdc``
     - The top holds scan off in functional mode.
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - ``ring_top/func.sdc`` (and so ``ring_top/flow.sdc``), ``ring_top/shift.sdc``
     - They select the clock root muxes and hold scan off, as the tester does in each mode.
   * - ``set_max_delay 1777.6 -ignore_clock_latency`` and ``set_false_path -hold`` from ``u_pll/lock``
     - ``ring_top/crossings.sdc``
     - Lock is asynchronous and feeds the lock synchronizers beside the PLL and the clear of the
       core reset synchronizer, whose last stage has copies beside the ports. The stops and the
       top's logic enter reset three edges after the clear, so a bound of two core periods still
       closes every port first. A copy's input stays low for four edges after the clear ends, so a
       late release can't move the ports' opening edge.
   * - ``set_max_delay -ignore_clock_latency`` of 888.8 from ``ref_rst_n`` and 1777.6 from ``core_rst_n``, and ``set_false_path -hold`` from both
     - ``ring_top/crossings.sdc``
     - Both resets assert their synchronizers asynchronously. ``core_rst_n`` also clears the
       copies of the last stage beside the ports, which, as for the lock, close the ports before
       the logic behind them enters reset.
   * - ``set_false_path`` from ``scan_in*`` and to ``scan_out*``
     - ``ring_top/func.sdc`` (and so ``ring_top/flow.sdc``)
     - With ``scan_en`` low no register captures ``scan_in``, and nothing samples ``scan_out``.
   * - ``set_max_delay 888.8 -ignore_clock_latency`` and ``set_false_path -hold`` from ``core_clk``
       to the reference registers' ``SI`` pins
     - ``ring_top/func.sdc`` (and so ``ring_top/flow.sdc``)
     - Chain 16 runs from a core register into the reference domain's first scan flop, which
       captures its ``SI`` only while ``scan_en`` is high. In functional mode ``core_clk`` and
       ``ref_clk`` are asynchronous, so the link is bounded by one core period like a crossing
       and has no hold relation. Shift mode times it on ``scan_clk`` in full.
   * - ``set_false_path`` to ``scan_out*``
     - ``ring_stop/func.sdc``, ``ring_stop/flow.sdc``
     - Each chain ends on a lockup latch that opens on the falling edge, and the top wires
       ``scan_out`` only to its own ``scan_out`` ports, which nothing samples in functional mode.
       Shift mode times the port at the scan clock's period.

What was run
------------

The stop's flow file was read by every placement run in ``runs/``, and
``make check-flow`` reads it and the functional and shift files on the placed
database. It fails on a name that matches nothing, on any warning of
``check_setup`` (unconstrained endpoints among them) and on a supply pin off
its net. All three files read without a warning and with a clean
``check_setup`` on the database of ``place-06``, whose placed timing with the
flow file met the period (WNS +6.8 ps, TNS 0). The reset's tightest path has
6.8 ps to spare in its 608.8 ps, the ring inputs 215 ps and the ring outputs
67 ps.

The flow reads the top's ``flow.sdc`` at every stage, against the stop's
abstract. On the placed top of ``top-place-02``, ``check_setup`` reports the
following, which are open:

* ``core_rst_n``, ``ref_rst_n`` and ``scan_clk`` have no input delay, and
  ``core_clk_out`` has no output delay. The reset pins are bounded by
  ``set_max_delay`` alone, and ``scan_clk`` reaches no register in
  functional mode.
* 21 endpoints are unconstrained: ``core_clk_out``, the first ``SI`` pin of
  each of the top's two chains and the 16 ``scan_in`` pins of the stops
  (all fed from the cut ``scan_in`` ports), and the ``D`` pins of the two
  lock synchronizers' first stages.

Reading ``crossings.sdc`` prints ``'u_pll/lock' is not a valid start point``
(STA-1554), because the PLL's Liberty has no arc to ``lock``. The placed top
is timed from ``u_pll/lock`` all the same, to the clears of the core reset
synchronizer and its copies. Against the first bound of 500 ps the farthest
copy had 5.5 ps at placement and missed by 291.3 ps at global route, where
its clear runs through a channel between stops. The bound is now one core
period, as for the reset pins.

An early sign-off run on the placed top (``signoff run --early`` with the
stop's abstract) read both modes with the current files and passed the SDC,
constraint and exception checks. It notes that ``core_rst_n`` and
``ref_rst_n`` are timed by ``set_max_delay`` alone, and that the hold false
path from ``u_pll/lock`` needs the project's proof. Shift mode has not been
timed on the top's layout with parasitics.
