place-04 and place-05: scan enable tree and the derived outline
===============================================================

Both runs placed the RTL synthesized at 35,400 cells (``place-04``) and
35,227 cells (``place-05``) with the fixes of ``place-03``: the placer drops
its own buffering, ``scan_en`` gets a tree after global placement, and the
reset's synthesis tree is upsized. ``place-04`` kept the plan's outline
(337 rows, die 186.30 x 93.15 um), and ``place-05`` ran in the outline
derived for 56% (372 rows, die 205.20 x 102.60 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - WNS after repair (ps)
     - WNS after legalization (ps)
     - TNS (ps)
     - Utilization
   * - ``place-04``
     - 186.30 x 93.15 um
     - +2.1
     - -71.3
     - -15,890
     - 69%
   * - ``place-05``
     - 205.20 x 102.60 um
     - +0.1
     - -44.1
     - -30,077
     - 57%

``repair_timing`` closed both before detailed placement::

       0* | ... | -105.148 |    -1050.4 |   -10343.4 |    276 | u_egress/congested\[1\]$_SDFF_PN0_/D
    final | ... |    2.122 |     -850.0 |        0.0 |      0 | u_ingress/ins_fanout\[12\]$_SDFFE_PN0P_/D

Legalization then cost 44 to 73 ps. In ``place-04`` the worst paths start
at ``rst_n`` again, now through a second part of the synthesis tree behind an
inverter, which the upsizing had not followed::

    10   13.4   28.7   45.6  664.0 v u_egress/_17049_/Y (BUFx6f_ASAP7_75t_L)
     2    1.2   25.0   22.1  687.9 ^ u_egress/_17577_/Y (INVx1_ASAP7_75t_R)
    10   12.3   68.5   45.4  733.3 ^ u_egress/_17578_/Y (BUFx2_ASAP7_75t_SL)
    10   14.5   56.8   43.2  779.1 ^ u_egress/_17579_/Y (BUFx3_ASAP7_75t_SL)
    10   22.2   84.5   52.3  833.0 ^ u_egress/_22890_/Y (BUFx3_ASAP7_75t_SL)
                             -71.3   slack (VIOLATED)

In ``place-05`` they start at ``scan_en``, where a dense region of the egress
put 59 pins on one leaf buffer (slew 112 ps, 66.5 ps of setup at the SE pin),
and the port reached the branches through three more buffers that
``repair_design`` added on the 200 um net::

     6   29.9   22.1   54.9  493.1 v wire7749/Y (BUFx16f_ASAP7_75t_R)
     5   27.9   28.1   62.9  591.1 v load_slew7748/Y (BUFx16f_ASAP7_75t_R)
     5   25.7   31.1   63.8  688.6 v wire7747/Y (BUFx16f_ASAP7_75t_R)
    15   33.1   37.1   39.9  744.5 v scan_en_branch_16/Y (BUFx12f_ASAP7_75t_L)
    59   70.6  112.0   77.1  831.7 v scan_en_leaf_16_12/Y (BUFx6f_ASAP7_75t_L)
                             -44.1   slack (VIOLATED)

The Vt mix of ``place-05`` was 37.6% LVT, 62.2% RVT and 0.2% SLVT.

Fixes
-----

* The scan enable tree splits every region into leaves of at most 24 pins,
  and groups of five branches hang off a trunk buffer, so the port drives
  four trunks.
* The reset's upsizing follows the tree through its inverters.
* ``place.tcl`` repairs once more after legalization and legalizes again.
* The reset's budget is 250 ps, because the top's last reset stage for each
  stop stands in the spine below the stop's ``rst_n`` pin (Constraints, Stop
  port budgets).
* The stop's committed outline is the derived one, 372 rows.

Synthesis for the next runs also reads the RTL with
``--no-implicit-memories``, because the transmit buffers' entries, each on its
own clock gate, came through as a memory that ``memory_map`` refused::

   Not mapping memory \u_tx0.entry_data in module \ring_egress (write clock 1 is incompatible with other clocks).
