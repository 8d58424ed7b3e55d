place-06 and place-07: placed timing met
========================================

Both runs placed the RTL as it stood after ``place-05``, with the fixes of
``place-04``. ``place-07`` took a synthesis of a few minutes earlier, 39 cells
smaller. ``place-06`` is the committed flow in the derived
outline (die 205.20 x 102.60 um, 372 rows), and ``place-07`` the same in the
plan's outline (``CORE_ROWS=337``, die 186.30 x 93.15 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-06``
     - ``place-07``
   * - Cells at synthesis
     - 35,255
     - 35,216
   * - Scan flops, clock gates
     - 7,836, 107
     - 7,836, 107
   * - WNS / TNS at SS (ps)
     - +6.8 / 0
     - +8.0 / 0
   * - Worst hold before the tree (ps)
     - -11.7
     - -11.2
   * - Utilization
     - 57.2%
     - 69%
   * - Vt mix (LVT / RVT / SLVT)
     - 37.3% / 62.5% / 0.2%
     - 37.8% / 62.1% / 0.1%
   * - ``check_setup``
     - clean
     - clean

``place-06`` closed after the second repair::

       0* | ... | -105.148 | ...
    final |       1 |      34 |        0 |      0 |     0 |    +0.0% |   11.153 | ... | u_ingress/ins_urgent$_SDFF_PN0_/D
    final |       0 |      11 |        0 |      0 |     0 |    +0.0% |    6.047 | ... | u_egress/egress_free\[5\]$_SDFF_PN0_/D
   worst slack max 6.8
   tns max 0.0

Worst paths of ``place-06``
---------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - 6.8
     - ``rst_n``
     - ``u_egress/egress_free[5]``
   * - 17.2
     - ``rst_n``
     - ``u_egress/g_sched[0].u_sched.count[28]``
   * - 18.1
     - ``u_egress/u_tx0.land_bank[0]``
     - ``u_egress/tx0_data[26]``
   * - 19.3
     - ``rst_n``
     - ``u_egress/g_sched[1].u_sched.nonempty[3]``
   * - 19.4
     - ``u_egress/congested[0]``
     - ``u_ingress/ins_urgent``
   * - 22.6
     - ``u_ingress/ins_fanout[4]``
     - ``u_ingress/u_queue.count[3]``
   * - 23.8
     - ``u_egress/u_tx0.land_bank[2]``
     - ``u_egress/tx0_data[60]``
   * - 24.8
     - ``u_egress/congested[0]``
     - ``u_ingress/u_queue.g_beat[2].u_insert_gate.u_icg``
   * - 24.8
     - ``u_egress/u_tx0.land_bank[2]``
     - ``u_egress/tx0_data[62]``
   * - 25.4
     - ``u_hop/g_list[0].u_list.head[0]``
     - ``u_egress/admit_ready``

The hop decision that the architecture names as its risk has 159 ps to spare,
from the refused-slot list's head through the compare, the insert decision
and the select to ``ring_out_payload``::

     2   62.9   62.9 v u_hop/g_list[1].u_list.head[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   62.3  196.4 v u_hop/_4698_/Y (OR5x1_ASAP7_75t_L)
     5  116.9  417.5 ^ u_hop/_4720_/Y (AND3x1_ASAP7_75t_R)
    10  102.4  519.8 ^ u_hop/_4721_/Y (BUFx2_ASAP7_75t_L)
    10   96.8  616.7 ^ u_hop/_5054_/Y (BUFx2_ASAP7_75t_R)
     1   53.6  670.3 ^ u_hop/_5061_/Y (AO221x1_ASAP7_75t_L)
               159.2   slack (MET)

The ring inputs have 215 ps and the ring outputs 67 ps to spare. The worst
hold misses are the banks' ``wdata_in`` pins (50 ps of hold, derated by 10%,
plus 8 ps of uncertainty), which hold repair after the clock tree must fix.

Checks
------

``check_floorplan`` passed every check on ``place-06`` (utilization 57.2%,
macros R0 and MY inside the core, no cell in a halo, all 5,635 hop cells in
the column, pins on their edges, each ``ring_out`` bit at its ``ring_in``
bit's height, layers within M6, 7,836 scan flops on two chains of 3,918,
``scan_en`` on every scan flop and clock gate). On the same database with a
bank rotated to R90 and ``ring_out_header[0]`` moved north it failed six
checks, as it must. ``check_flow`` passed with the flow, functional and shift
constraints.

Open
----

* The hop column takes the whole 44 um gap between the ingress and egress
  macros (84.9 to 128.8 um) and is filled at about a third, while the ingress
  and egress halves are dense. A column of about 25 um would give the halves
  room.
* Hold, the clock tree, congestion and routing are not run in this pass.
