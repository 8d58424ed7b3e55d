top-route-17: ports against core_clk_out, the reference domain on chain 16
==========================================================================

The top was built from synthesis to its final layout and views with
``make top-place`` and ``make top-final top-views`` at commit 570e206, on
the views of ``route-20``. ``route-20`` is the stop rebuilt from an empty
build folder on a new machine, started at commit 2f9efd2. Its final report (setup +9.3 ps at SS, hold +10.0 ps at FF) and its
sign-off (``SIGNOFF PASS ring_stop``, 27 checks) repeat ``route-18``, and
``runs/signoff.csv`` did not change.

Against ``top-route-16`` the flow differs in four ways:

* The line and management ports are timed against ``core_clk_out`` at its
  pin in functional mode (``port_reference.sdc``), as the locked limits now
  require. Before, their budgets counted from the mean arrival at the top's
  own registers, and nothing referred to ``core_clk_out``.
* ``core_clk_out``'s port buffer gets a buffer chain of its own from the
  root, and the balance treats its pin as one more register group, at the
  tree step and again on routed parasitics in the first ECO pass. Before,
  it hung beside the register leaf nearest the west edge.
* The reference domain's ten scan flops (``hold_count``, ``pll_reset``,
  ``pll_div``, ``was_locked``, ``lock_ref_last``, ``lock_ref``) end
  chain 16, whose end latch moves onto the reference clock. Only the two
  lock synchronizers' first stages stay plain among the flops that can be
  scanned.
* The grid script removes the V7 and V8 vias that the keep-out cut leaves
  without metal (11 on the floorplan), and the stop tree's nets have twice
  the spacing (commit a13e3f9, built here for the first time).

Stages
------

::

   cts     core_clk_out on delay buffer 8, 520.8 ps (target 522.4 ps)
   grt     0 overflow; ss setup -163.3 ps, ff hold -25.1 ps
   route   0 markers after the detailed route
   eco 1   stop columns 244.5 244.8 252.6 247.0 ps, register target
           506.9 ps, core_clk_out pin 515.3 ps (left as it was);
           5 delay buffers added, 13 taken out; one DRT-1231 stop on
           u_wrap_west/ring_out_payload[284], passed by routing that net
           again; ss setup +17.4 ps; 0 router markers
   eco 2   0 router markers
   eco 3   0 port hold misses in shift mode; 0 router markers
   final   ss setup +21.7 ps, hold +34.0 ps; ff setup +150.3 ps, hold +9.2 ps

The global route's worst setup path was the release of the core reset to
the port gate copies (``release_stage`` to ``ports_open``), as in earlier
runs, and the first ECO pass repaired it. The flow's sessions time the
ports from the port buffer's output with ``-reference_pin``, because with
both corners loaded the generated clock's latency at FF is the SS one.

Port clock against the port registers
-------------------------------------

The flat sessions now write ``core_clk_out``'s arrival at its pin and the
clock arrival at the 2,440 registers behind the line and management ports:

========  ===========  ==========================  ===============
Corner    Pin (ps)     Port registers (ps)         Pin minus mean
========  ===========  ==========================  ===============
SS        515.5        416.7 to 549.3, mean 510.4  +5.1 ps
FF        348.3        308.6 to 404.9, mean 376.7  -28.4 ps
========  ===========  ==========================  ===============

The pin follows the top's registers, which are balanced 25 ps after the
stops' flops at SS and come out ahead of them at FF, so at FF the pin leads
the stops' port registers. Line inputs lose that lead from their hold
margin at FF. The flow saw it and repaired it: no port path fails hold in
the flat functional session at FF.

Project checks
--------------

::

   clock_tree    func ss: insertion 463.4 to 552.5 ps, skew 89.1 ps: pass
                 func ff: insertion 319.3 to 408.2 ps, skew 88.9 ps: pass
   flat_timing   func ss: setup -15.2 ps (3 failing), hold +33.8 ps
                 func ff: setup +162.9 ps, hold -0.8 ps (1 failing)
                 shift ss: setup +680.0 ps, hold +10.3 ps
                 shift ff: setup +760.3 ps, hold -2.4 ps (17 failing)
   utilization   top SLVT 485 of 16,166 cells, 3.0%: pass
   pll_keepout   0 cells, 0 signal shapes, 0 other supply shapes: pass

The three setup misses are all inputs of ``u_stop2``'s hop from
``u_stop1`` (``rx_payload[271]``, ``[221]``, ``[239]``), the hop that
crosses from the stop tree's west branch to its east branch. The common
clock path ends at ``clkbuf_stop_root``, so the 5% derates act on both
branches in full (11.6 ps of reconvergence credit), and the east branch now
comes out faster than the west one (three chain buffers of 29 to 33 ps
against 36 to 42 ps) once its nets have twice the spacing. The hold misses
are ``u_stop1`` and ``u_stop6`` port registers in shift mode, whose budgets
count from the mean register arrival of the whole flat design, and one
reset stage into ``u_stop1`` (``events[18]``).

The scan shift check found chain 16 with 1,620 flops and one lockup latch,
the ten reference flops included, and 3,219 of the top's 3,219 scan flops
on chains (19 plain flops).

Sign-off
--------

``signoff run signoff/ring_top.toml -j 12 --record``, with ``route-20``'s
run under ``build/signoff/ring_stop``, ran on the final layout and ended::

   SIGNOFF FAIL ring_top (not signed off): 27 passed; failed: crossings, drc

Slack passed in both modes at every corner, with the line and management
ports timed against ``core_clk_out`` at its pin::

   setup   func SS +29.7 ps (rx5_data[8] to u_stop2)   shift SS +1303.9 ps
   hold    func FF +9.8 ps                            shift FF +2.4 ps
   output  func SS setup +139.1 ps, func FF hold +23.8 ps (mgmt_tx_data[23])

The clocks check passed, port skew included (11.6 ps at SS among the 98
port registers that it counts at the top), and so did IR (``VDD`` 1.67% at
``u_stop3``, ``VSS`` 1.70%, ``VDD_PLL`` 1.09%), LVS, electrical, grid,
macros, power, placement, bench, gatesim, coverage, mutants, equivalence
and the constraint checks.

The DRC check failed only on its pending row: ``nothing fails under the
pending row ring_top:drc``. The keep-out's edge is clean, so the row was
removed. The crossings check failed on one unlisted crossing, in functional
mode: the lockup latch that ends chain 16, now on ``ref_clk``, to
``scan_out[16]``. A ``[[crossing]]`` entry with its reason was added after
the run. ``signoff run signoff/ring_top.toml --only crossings,drc -j 12``
with the committed files then passed both (crossings 12 of 12, DRC 3 of 3,
``SIGNOFF PARTIAL``).

In shift mode the reference registers are clocked 392.6 ps before the mean
of the port registers at SS (175.6 ps against 568.2 ps), within the 500 ps
that the clocks check allows with macros, which is why the link from the
last core register into the segment needs no lockup latch.

What was not run
----------------

The full sign-off was not run again with the crossing entry and without the
DRC pending row; only those two checks were. ``make signoff`` was not run
as one command.
