Integration Notes
=================

The multicast cell ring comes to you as one hard macro, ``ring_top``, which
contains eight placements of the hardened stop ``ring_stop`` and the fabric
PLL. It needs a 125 MHz reference, two resets, its own PLL supply bump and the
test pins, and it gives you sixteen line ports, a management port and a
forwarded copy of its core clock. The ports and registers are specified in
the Interface Specification, and the design and its budgets in the Multicast
Cell Ring Specification.

Hand-off views
--------------

``make stop-views`` writes the stop's views into ``build/ring_stop/views/``
and ``make top-views`` the top's into ``build/ring_top/views/``, both from the
final databases. The PLL views are written from the analog team's figures and
kept in ``views/fabric_pll/``. Nothing in ``build/`` is committed, so you
rebuild the views from a checkout with the installed tools.

==========================  ================  ==================================================
View                        Level             Content
==========================  ================  ==================================================
abstract LEF                ``ring_stop``     outline, pins and blockages for placing the stop
Liberty                     ``ring_stop``     timing model at SS, TT and FF, each corner written
                                              in a session of its own
LEF                         ``ring_top``      outline, pins and blockages of the whole block
GDS                         ``ring_top``      final layout, stops and macros included
netlist                     both              routed Verilog netlist with scan
SPEF                        both              extracted parasitics, one file read at every corner
SDC                         both              constraints of the ``func`` and ``shift`` modes,
                                              with the port budgets of the final clock tree
PLL LEF, Liberty, model     ``fabric_pll``    ``fabric_pll.lef``, ``fabric_pll_{ss,tt,ff}.lib``,
                                              ``fabric_pll.v`` (behavioural)
PLL rail report             ``ring_top``      static IR drop on ``VDD_PLL`` and the keep-out
                                              check, kept in runs/
==========================  ================  ==================================================

The stop's Liberty model covers only paths to and from its ports. For timing
across both levels, read each level's routed netlist with its SPEF (the stop's
under its instance path) and link the top.

Clocks
------

============================  ============  ================================================
Clock                         Frequency     Source
============================  ============  ================================================
``ref_clk``                   125 MHz       top port, asynchronous to the core
``core_clk``                  1.125 GHz     PLL output, 9 x ``ref_clk``, internal
``core_clk_out``              1.125 GHz     forwarded ``core_clk``, output
``scan_clk``                  100 MHz       top port, used in shift mode only
============================  ============  ================================================

No other core clock leaves the block. ``core_clk_out`` is driven from the
clock root through a buffer chain of its own, balanced to reach the pin at
the latency of the registers behind the ports. Time the line and management
interfaces against its rising edge at the pin, as listed under `Port
timing`_. The block's own sign-off and flat timing do the same in
functional mode at every corner. ``core_clk_out`` stops while the PLL is unlocked.

Resets and start-up
-------------------

Both resets are asynchronous and active low. Use this sequence at power-up:

#. Start ``ref_clk`` with ``ref_rst_n`` and ``core_rst_n`` low.
#. Release ``ref_rst_n``. The PLL control releases the PLL's reset with a
   divider of 9, and the PLL locks.
#. Release ``core_rst_n``. You can release it at any time, because the core
   stays in reset until the lock is high as well.
#. Wait for ``mgmt_rx_ready``. It rises ``INIT_CYCLES`` (320) core cycles
   after the core leaves reset, once the group tables have been cleared.
#. Write the group table entries and any register settings, then start line
   traffic. A cell whose group has no fanout yet is dropped and counted.

If the lock is lost, the block resets its core domain by itself and closes
its ports, so you must write the configuration again after
``mgmt_rx_ready`` rises. A lock loss leaves no sticky flag, but a ``CYCLES``
count smaller than expected shows that the core has been reset. The Interface
Specification, section Reset, gives the exact edges and what each reset loses.

PLL supply and keep-out
-----------------------

The PLL runs from its own net ``VDD_PLL`` at core voltage, fed from a
dedicated bump. It draws 5 mA, and its static drop is held to 2% of the
supply. Assign one bump to ``VDD_PLL`` over the block's PLL straps and keep
other supplies off it.

The PLL and an 8 um halo around it are a keep-out with no cells and no signal
routing on any layer. Only the PLL's own supply straps cross it. The rule
holds at chip level too, so your routes over the block must avoid that area.
The block's LEF carries it as a blockage on every routing layer.

Scan
----

=============  ================================================================
Pin            Use
=============  ================================================================
``scan_mode``  held high for scan test. It selects ``scan_clk`` for the core and
               reference domains and takes the PLL lock out of the core reset
``scan_en``    high while shifting. It also enables every clock gate
``scan_clk``   shift clock, 100 MHz
``scan_in``    18 chain inputs
``scan_out``   18 chain outputs
=============  ================================================================

Chains 2\ *s* and 2\ *s* + 1 run through ``u_stop``\ *s*, and chains 16 and 17
through the top's own logic. Chain 16 ends with the reference domain's
registers, which ``scan_clk`` clocks in scan mode. Lockup latches sit where a
chain crosses a partition boundary or leaves the reference domain. The chain lengths come from the stitched netlists, and the
README gives them.

Port timing
-----------

All line and management ports are timed against the rising edge of
``core_clk_out``. The delays are the external parts of the 888.8 ps cycle.

======================  ================  ================  ================
Interface               Input delay       Output delay      Minimum delay
======================  ================  ================  ================
``rx<p>_*``             355 ps            355 ps            0 ps
``tx<p>_*``             355 ps            355 ps            0 ps
``mgmt_rx_*``           480 ps            480 ps            0 ps
``mgmt_tx_*``           480 ps            480 ps            0 ps
======================  ================  ================  ================

Every port input goes straight to a register and every port output comes
straight from one, with two exceptions. ``tx<p>_ready`` drives the load enable
of its output register directly, so it has about 500 ps inside the block. The
reset gate on ``rx<p>_ready``, ``mgmt_rx_ready``, ``tx<p>_valid`` and
``mgmt_tx_valid`` follows the output register, and it changes these outputs
asynchronously when a reset or a lock loss begins. ``ref_rst_n`` and
``core_rst_n`` are asynchronous and pass through synchronizers, so they carry
no input delay. The Constraints document gives the partition budgets that
follow from these figures.

Sign-off status
---------------

These notes come before the results. Whether each level has signed off, and
any open item with its figure, is stated in the README, and the records of
the runs are in runs/. Until both levels give SIGNOFF PASS, treat the views
as preliminary. Figures that rest on an abstract or typical-only SRAM model
are marked there as estimates.
