top-cts-01: clock tree of the top, balanced to the stops' flops
===============================================================

The top's tree starts at the PLL's output and the clock root's mux. The
top's registers must be balanced to a stop pin's arrival plus the stop's mean
internal latency, so that they stand with the stops' flops and not with the
stops' pins. The stop's routed views were not written yet, so the latency was
read from an abstract of the stop after its own tree (``make
stop-abstract-cts`` from a copy of the stop's ``4_cts.odb``), whose clock
tree paths run from 279.0 to 461.7 ps at SS. The top balances to the midway
point, 370.3 ps. Every figure here is an estimate on placement parasitics and
on that abstract.

Structure
---------

``flow/ring_top/cts.tcl`` builds the tree in four parts:

* A BUFx24 beside the mux takes the whole load, because the mux (AO21x2)
  drives a slope of 600 ps into 100 fF of wire.
* The stop tree: from a root buffer, a chain of three buffers to a branch
  point between two columns of stops on each side, and one BUFx16f midway
  between the two clk pins of each column (a top-row stop and the rotated
  stop below it). Every stop pin is the same number of stages away.
* The register trees: the registers are split by place into columns about
  110 um wide and three bands (north ports, spine, south ports), each group
  gets a tap at its centre, reached by a chain with a buffer at most every
  100 um, and the tree builder builds one tree for each tap.
* Balancing: BUFx4 delay buffers ahead of each early tap or ahead of the stop
  tree, one a round, until every group and the stops' flops stand within
  12 ps of the latest of them.

``core_clk_out`` is driven by a buffer that takes the input of the leaf
nearest its pin, so it leaves with the management registers' latency.

Attempts
--------

The first four builds failed, and each fault shaped the next:

#. One register root buffer on the mux and a star of four stop pins from each
   branch buffer. The tree builder cloned the root buffer and built a tree
   for only 2,094 of the 3,222 registers, and the star left a slope of 619 ps
   at the stop pins::

      [INFO CTS-0010]  Clock net "clknet_clkbuf_register_root" has 2094 sinks.
      1128  766.5  119.5  606.7  831.9 ^ clone_1_clkbuf_register_root/Y (BUFx24_ASAP7_75t_L)
                  619.3  204.3  430.5 ^ u_stop0/clk (ring_stop)

#. The root net itself given to the tree builder, with the stop tree on it.
   The builder hung the stop tree's root buffer on one of its leaves, so the
   stop pins followed the registers.

#. The stop tree taken off the root while the builder ran. All 3,222
   registers got a tree, but the builder hung leaves of the wrap stations'
   columns on parents about 1,000 um away::

      8  206.2   45.8   58.2  362.4 ^ clkbuf_4_8_0_net3411/Y (BUFx24_ASAP7_75t_L)
     18   11.0  261.3 2472.9 2835.4 ^ clkbuf_leaf_185_net3411/Y (BUFx24_ASAP7_75t_L)

#. Two groups, one for each half of the die, still gave 340 to 1,213 ps,
   since each half's tree hung the tall wrap column and a few far registers
   on one H-tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Value
   * - Stop clk pins, PLL output to pin
     - 342 to 353 ps (FF 224 to 233)
   * - Top registers, PLL output to clock pin
     - 701 to 773 ps, mean 744 (FF 430 to 470, mean 457)
   * - Stops' flops (pin plus the abstract's tree paths)
     - 621 to 815 ps, mean 717 (FF 417 to 602, mean 510)
   * - Register groups, delay buffers
     - 19, 298
   * - Setup WNS / TNS after repair
     - -31.1 / -1,007.6 ps (FF +150.5)
   * - Hold WNS / TNS after repair
     - SS +24.7, FF -81.2 / -1,245.6 ps (1,774 hold buffers)

The top's own registers lie within 72 ps of each other. Across the two
levels the spread is that of the stop's own tree (183 ps at SS) plus the
offset of the means.

Open faults
-----------

The insertion from the PLL output to the top's registers is 744 ps at SS,
against the 595 ps target, and the stops' latest flops stand at 815 ps. The
stop pins are reached in 342 to 353 ps (300 ps budgeted), and the stop's own
tree adds up to 462 ps (250 ps budgeted), which the top's registers then
follow.

The two trees scale differently between corners. At SS the top's registers
stand 27 ps after the stops' mean flop, at FF 53 ps before it. Together with
5% OCV on some 700 ps of clock path that is not shared, this leaves the line
ports into the stops short at both ends, and repair can't mend either without
breaking the other::

   tx14_ready (in) -> u_stop7   ss setup -31.1 (VIOLATED)
   tx8_ready (in) -> u_stop4    ff hold  -81.2 (VIOLATED)

The PLL's ``div`` inputs miss hold at FF by 79.7 ps, because ``ref_clk``
reaches the PLL over 440 um of unbuffered wire from the west edge while the
control registers sit behind the clock root.

``scan_en`` is a single net of 3,215 pins, because the flow holds it at 0.
Shift mode has not been timed.
