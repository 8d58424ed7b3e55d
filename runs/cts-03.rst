cts-03: a second repair round on the legalized tree
===================================================

The stop of ``place-09`` (soft blockages over the bank channels, ``rx0`` at a
quarter of the width, the group table at the south edge, +4.9 ps placed) was
taken through the clock tree step of ``cts-02``. After setup repair the
slack at SS was -0.3 ps, after hold repair and legalization it was
-154.2 ps (TNS -850.6 ps) on seven paths of the hop's decision cone::

   117.0   431.0 ^ u_hop/g_list[0].u_list.head[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
   162.7  1052.6 v u_hop/hold9733/Y (HB4xp67_ASAP7_75t_R)
    57.3  1109.9 v u_hop/_5126_/Y (AO21x2_ASAP7_75t_L)
   184.3  1294.3 v hold9734/Y (HB4xp67_ASAP7_75t_R)
          1301.3 v u_hop/ring_out_payload[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -154.2   slack (VIOLATED)

Hold repair had padded the short path from stage A (``rx_payload``) to
stage B (``ring_out_payload``) of the same bit, which the tree clocks 139 ps
apart at FF, on the segment that the decision path shares with it.
Legalization then moved the delay cells, whose slew rose to 156 ps on the
longer wires, and the decision paths lost up to 150 ps.

A second round of setup and hold repair on the legalized database, tried on
a copy, took out seven of the delay cells and placed 205 on the short
branches, and met both. The same round at the end of the first, before
legalization, changed nothing, so the step now legalizes between the two
rounds (``flow/ring_stop/cts.tcl``), and the global route step repeats the
round as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS WNS / TNS (ps)
     - Hold SS / FF (ps)
     - SS mean latency (ps)
   * - one round
     - -154.2 / -850.6
     - +15.0 / -2.4
     - 255.2
   * - two rounds
     - +0.2 / 0
     - +15.0 / +7.4
     - 255.2

The skew between stage A and stage B of one bit comes from the tree
builder's H-tree, whose last level drives up to 14 leaf buffers over long M5
wires (107 ps on ``clkbuf_4_2__f_clk_regs`` at SS). It is the main part of
the stop's 113 ps spread and is left to the next tree.
