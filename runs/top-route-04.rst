top-route-04: the top's reset reaches both ends from the centre
================================================================

The top was built again from synthesis on the stop of ``place-14`` and
``cts-07`` (both rebuilt from a clean folder with the same figures), with
three changes to its flow: a scan enable tree (``flow/ring_top/scan_enable_tree.tcl``),
V6 and V7 cuts of the core grid 78 nm apart, and the HB delay cells free for
hold repair after the tree. Its back end ran on the abstract of the stop
after its tree (``build/ring_top/abstract_cts``), so that the top's route
could run beside the stop's.

Placement and tree
------------------

::

   scan: scan_en drives 3214 pins through 192 leaves, 16 branches and 4 trunks
   scan: 19 repeaters from the scan_en port to the trunks
   worst slack max 10.8
   cts: stop flops 552.9 ps, groups 546.3 to 565.6 ps, target 557.5 ps
   cts: 239 delay buffers
   ss setup wns -4.1 tns -10.1 hold wns 16.4 tns 0.0
   ff setup wns 165.7 tns 0.0 hold wns -16.2 tns -103.6

Global route
------------

The global route converged with no overflow, but its parasitics gave
-260.9 ps at SS before repair and -115.9 ps (TNS -6,860 ps) after it. Of
the 270 endpoints that failed, about 250 were registers of the west wrap
station and the configuration injector, fed by the top's single last reset
stage::

   u_reset_dist/top_rst_n$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)   615.3 -> 693.1
   place3053 ... place3048 (six BUFx6f repeaters)             742.3 -> 1135.1
   u_cfg_injector/mgmt_tx_last$_SDFFE_PN0P_/D                 1496.7    -95.7 slack

The stage drives the west station, the injector and the east station, which
lie at both ends of an 882 um die, so the placer left it near the centre.
The placement estimate had seen none of this, because the routed wire runs
around the stops in the channels and the spine.

The detailed route was stopped. The RTL now gives the top's own logic one
chain of ``RESET_STAGES`` registers for each end (``west_rst_n`` for the
west station and the injector, ``east_rst_n`` for the east station), kept
apart in synthesis like the stops' chains, and the top was built again
(``top-route-05``).

Hold at the transmit ports
--------------------------

Hold repair after the tree left 8 to 16 endpoints at FF, each a
``tx*_ready`` port into a stop (-16.2 ps). The top's registers, balanced to
the stops' flops at SS, stand about 50 ps ahead of them at FF, and the port
budgets count from the top's registers. A session on the tree's database
read +46.3 ps of setup at SS and -19.4 ps of hold at FF on ``tx7_ready``
to ``u_stop3``. A delay cell gives about half its SS delay at FF, so 19.4 ps
at FF costs about 40 ps at SS, and with the 10 ps hold margin repair found
no cell that fits. The receive ports, whose setup has room, were padded with
HB cells.
