place-01 and place-02: first placement of the RTL
=================================================

The stop's RTL was synthesized, swapped to scan flops, floorplanned in the
plan's outline (die 186.30 x 93.15 um) and placed, timing-driven, with
``repair_design``, ``repair_timing`` and detailed placement. ``place-02`` is
the same flow on the RTL as it stood twelve minutes later.

Size
----

Synthesis gave 34,903 cells (``place-01``) and 35,679 (``place-02``), 12 of
them macros, against the planned 22,000::

   34903 1.05E+04 ring_stop
   13966 4.19E+03 ring_egress
    5649  757.154 ring_hop
   12058 5.13E+03 ring_ingress

The RTL holds 7,699 flops. Each ``DFFHQNx1`` comes with an inverter on its
QN output (5,834 ``INVx1``), and ABC adds about 2,500 buffers, so about
16,000 cells are flops and their overhead. The largest registers are the
ingress descriptors (1,152 flops), the ingress write beat (512), the hop's
stage B, egress write and insert registers (512 each) and the assembly
registers (2 x 448).

Two trial syntheses of the same RTL overrode ``EGRESS_DEPTH``:

.. list-table::
   :header-rows: 1

   * - ``EGRESS_DEPTH``
     - Cells
     - Egress cells
     - Area with macros (um2)
     - Regfile macros
   * - 64
     - 33,355
     - 11,809
     - 10,300
     - 9
   * - 128
     - 34,903
     - 13,966
     - 10,500
     - 9
   * - 256
     - 40,612
     - 19,058
     - 13,300
     - 18

A depth of 64 comes nearest to 22,000 cells, but it saves only 1,550 cells
(4%) and no macro, because each bank stays one 128-deep macro half used. A
depth of 256 needs two macros for every bank and for the links memory, nine
more macros (2,528 um2) and 5,700 more cells. No depth within 64 to 256
reaches 22,000 cells, so the depth stays at 128.

The top's own logic, synthesized roughly with the stops and the PLL as black
boxes (flat, without the timing-driven ABC script), came to 8,866 cells
against the planned 13,000, 3,194 of them flops.

Placement put the stop at 68% utilization::

   Design area 11409 um^2 68% utilization.

Timing
------

At the slow corner with 5% OCV, 30 ps uncertainty and ideal clocks,
``place-01`` ended at WNS -41.3 ps, TNS -4,377 ps, and ``place-02`` at
-33.8 ps and -2,648 ps. The ten worst endpoints all start at ``rst_n``::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_egress/g_sched[0].u_sched.nonempty[2]$_SDFFE_PN0P_
                         400.0  400.0 ^ input external delay
       8    9.3   61.6   50.5  599.6 ^ u_egress/_13311_/Y (BUFx2_ASAP7_75t_L)
      10   10.8   69.7   58.1  658.6 ^ u_egress/_17070_/Y (BUFx2_ASAP7_75t_L)
      10   12.9   85.4   62.3  723.4 ^ u_egress/_17071_/Y (BUFx2_ASAP7_75t_L)
      10   21.8  122.9   68.2  799.8 ^ u_egress/_20937_/Y (BUFx2_ASAP7_75t_SL)
                             -41.3   slack (VIOLATED)

Register to register, the worst path of ``place-01`` had +30.2 ps, from the
egress's registered ``congested[1]`` to stage B (``ring_out_payload``), which
is the hop decision that the architecture calls its known risk. Outputs had
+69.9 ps and inputs other than ``rst_n`` passed.

Diagnosis
---------

The reset reaches its 7,700 flops through ABC's buffer tree, built from
``BUFx2`` at a fanout of about ten, and ``repair_timing`` resized only 20
cells. The outline was sized for about 3,600 um2 of cells, but the placed
cells take 5,420 um2.

``check_flow`` on ``place-02`` also found 7,078 supply pins off their nets::

   check_flow: FAIL supply_pins: 7078 supply pins off their net input3553/VDD ...

These were the port and repair buffers, added after the floorplan's
``global_connect``.

Fixes
-----

* ``place.tcl`` runs ``global_connect`` after repair.
* The reset's tree was to be rebuilt by ``repair_design`` (``place-03``,
  which failed twice). The fix went into ``place-04`` and ``place-05``.
* The outline for 56% was derived from the placed area (Stop floorplan,
  Outline) and tried in ``place-05``.

Not checked: hold after the clock tree, congestion and routing.
