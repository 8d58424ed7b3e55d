top-cts-02: the top's trunk in SLVT, and the bounds to the port gates
=====================================================================

The top was placed again (``top-place-03``) with the lockup latches at the
ends of its own chains 16 and 17, and its clock tree was built with SLVT
buffers on the trunk, the stop branches and the register trees, against the
abstract of the stop after its SLVT tree (``cts-02``). The tree step's own
balance report::

   stop internal latency 263.4 ps (203.6 to 323.1)
   stop clk pins, mean 302.9 ps
   cts: stop flops 563.7 ps, groups 553.1 to 574.3 ps, target 563.7 ps

.. list-table::
   :header-rows: 1

   * - Run
     - To the stop pins (ps, SS)
     - Stop flops, mean / latest (ps, SS)
     - Setup SS (ps)
     - Hold FF (ps)
   * - ``top-cts-01`` (LVT trunk, ``cts-01`` abstract)
     - 342 to 353
     - 744 / 815
     - -31.1
     - -81.2
   * - ``top-cts-02``
     - 302.9
     - 566 / 626
     - +1.2
     - -15.5

The latest stop flop, at about 626 ps, is still over the 595 ps limit, by
the stop's own spread. These figures rest on the abstract of a stop after
its tree, with typical SRAM views, and are estimates.

top-route-02: global route
--------------------------

The stop's pins then moved (``rx0``, ``route-02``), so the top was placed
again on the abstract of ``place-09`` and routed globally after its tree.
Global routing converged. Timing on its parasitics, before any repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -191.8 / -1,471.5
     - +28.5 / 0
   * - FF
     - +126.8 / 0
     - -54.0 / -308.0

The worst paths::

   core_rst_n (in) -> u_reset_dist/line_ports_open[3]$_DFF_PN0_            -191.8
   u_reset_dist/release_stage -> u_reset_dist/ports_open$_DFF_PN0_         -113.1
   tx13_ready (in) -> u_stop6                                              -38.2
   u_reset_dist/stop_rst_n[2] -> u_stop2 (hold, FF)                        -54.0

The bound from ``core_rst_n`` to the copies of the port gate was one core
period. Like the lock's, it now allows two: the stops and the top's logic
enter reset three edges after the clear, so every port is still closed
first (``constraints/ring_top/crossings.sdc``). The other misses are left to
the timing ECO on the routed top (``flow/eco.tcl``), because timing repair
inside the top's incremental global route stopped an earlier run with
``GRT-0228``.

top-route-03: detailed route
----------------------------

The stop's pins moved once more (``place-11``), so the top was placed again
on its abstract, its tree built against the abstract of ``cts-04``, and the
whole top routed (``make top-route``, six threads). Global routing ended with
no overflow. Timing on its parasitics, before any repair::

   ss setup wns -86.4 tns -7318.9 hold wns 22.1 tns 0.0
   ff setup wns 141.2 tns 0.0 hold wns -19.8 tns -438.8

With the two-period bounds the lock and ``core_rst_n`` paths pass (+214.6 ps
worst). The worst setup paths now run from ``u_reset_dist/top_rst_n`` to the
east wrap station's registers, about 440 um from the spine, which the ECO is
to buffer.

Detailed routing ran its first pass and 33 rounds in 2 h 40 min and left
two markers::

   [INFO DRT-0199]   Number of violations = 7701.    (first pass)
   [INFO DRT-0199]   Number of violations = 2.        (last rounds)
   violation type: Metal Spacing
     srcs: inst:u_stop4 net:net2383
     bbox = (859.4640, 91.8720) - (859.5250, 91.8960) on Layer M4

Both lie between one net and the obstruction of ``u_stop4``'s abstract on
M4, beside the east wrap station. ``check_antennas`` found no violation. The
database was kept as ``5_route_failed.odb``; the ECO stage, the final layout
and the top's sign-off have not run on it.
