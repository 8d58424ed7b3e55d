top-route-14: one shared delay chain at the clock root
======================================================

``top-route-13`` and the flat checks on ``top-route-12`` left three misses
that lead back to the clock root. The register groups' 211 delay buffers
stood in one row beside the keep-out, where ``VDD`` dropped most. The stop
tree carried a delay buffer ahead of its root (``clkbuf_delay_20``), added
because the groups' chains left the root's net after the target was fixed,
which put the latest flop at 597.5 ps against 595 ps. The top's registers,
balanced to the stops' mean at SS, ran 60 to 70 ps ahead of the stops'
flops at FF, where the delay buffers speed up more than the stops' trees,
so skew was 106.6 ps at FF and every line port into a stop needed hold
pads at the top as well as in the stop (flat setup -24.3 ps).

Changes
-------

Commit 956f25e, built from the floorplan on ``route-18``'s views on eight
threads:

* The groups share one chain of BUFx4 SLVT delay buffers beside the root.
  Each hangs on it through a delay buffer of its own, first at the output
  that an estimated 24 ps step gives, then moved one buffer at a time until
  it is within 12 ps of the target. The target is fixed after the first
  round, once the groups have left the root's net.
* The stop tree's root buffer stands midway between the two branches
  (441.2 um), not at the clock root's mux (423.1 um).
* The registers' target is the stops' mean plus 25 ps at SS, in the tree
  and in the first ECO pass's balance on routed parasitics.

The clock tree stage read::

   cts: stop flops 540.0 ps, groups 216.0 to 446.6 ps, target 565.0 ps, delay chain 0
   cts: stop flops 497.4 ps, groups 498.2 to 537.0 ps, target 522.4 ps, delay chain 14
   cts: stop flops 497.4 ps, groups 509.8 to 534.0 ps, target 522.4 ps, delay chain 14
   cts: 33 delay buffers

Stages
------

::

   route   0 markers; extracted ss setup -38.2, ff hold -39.4
   eco 1   columns 239.2 238.8 263.8 250.5 ps routed; 3 column and 12 group
           moves; 273 hold buffers; 0 markers
   eco 2   15 hold pads at the management ports; 0 markers
   eco 3   21 port hold misses in shift mode; 0 markers
   final   ss setup +19.0, ff hold +9.9

No ECO pass padded a line port into a stop (``top-route-13``: 83 pads).

Sign-off
--------

The whole top sign-off ran once, with ``-D stop_views=build/stop_views -j 4
--record`` and the stop's own run of ``route-18`` under ``build/signoff``.
Setup is +17.4 ps at SS (``mgmt_rx_data[25]``), hold +9.9 ps at FF in the
functional mode and +2.8 ps in shift mode. Every function, logic and timing
check passes, with mutants, routing, DRC, LVS, grid, macros, placement and
levels, and the run wrote the top's figures to ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 5056 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN ring_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The IR check now counts the stops. With the stop's own run present, each
stop draws its run's power through the top's grid, 0.82 W in all against
the top's own 26 mW, and ``VDD`` drops 8.74% (61.2 mV at ``u_stop1``) and
``VSS`` 10.79% (75.5 mV at ``u_stop5``). The
earlier runs (``top-ir-01`` to ``top-ir-04``, ``top-route-11`` to
``top-route-13``) ran the IR check without the stop's run, so they counted
the top's own cells only, and their figures of about 2% are not the top's
drop. The top's grid was sized for those figures, and is far from its 2%
share once the stops' current flows through it.

Project checks
--------------

::

   clock_tree: func ss: insertion 472.4 to 563.0 ps (limit 595), skew 90.6 ps (limit 100): pass
   clock_tree: func ff: insertion 330.0 to 409.3 ps (limit 595), skew 79.2 ps (limit 100): pass
   flat_timing: func ss: setup -8.8 ps, 4 endpoints failing; hold +33.0 ps
   flat_timing: func ff: setup +170.1 ps, hold +3.2 ps
   flat_timing: shift ss and ff: pass (hold +0.6 ps at FF)
   scan_shift: 18 chains, 0 failing: PASS
   pll_keepout: PASS; utilization: PASS (top SLVT 2.8%); four_state: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-12``
     - ``top-route-14``
   * - Delay buffers at the root
     - 211
     - 33
   * - Insertion at SS (ps)
     - 496.7 to 597.5
     - 472.4 to 563.0
   * - Skew at SS / FF (ps)
     - 100.7 / 106.6
     - 90.6 / 79.2
   * - Flat setup at SS (ps)
     - -24.3 on 57 endpoints
     - -8.8 on 4 endpoints
   * - Line port hold pads at the top
     - 83 (``top-route-13``)
     - 0

The four flat setup misses are ring hop inputs: two of ``u_stop6`` (from
``u_stop5``) and one of ``u_stop2`` (from ``u_stop1``), which cross from one
branch of the stop tree to the other, and one of ``u_stop5``. Only the worst
path (``u_stop5`` to ``u_stop6``, bit 271) was read in full: the launch
column's buffer output stands at 249.1 ps late, the capture column's at
214.2 ps early, and only 11.7 ps of that comes back as common path. The east branch's routed nets carry 2.1 and 1.4 times the
capacitance of the mirrored west ones (``clknet_clkbuf_stop_east_2``,
``_east_3``), so the east columns arrive up to 25 ps late, and the first ECO
pass's whole-buffer steps leave a few picoseconds of that, on top of the
derates, which see only the stop root as common. Why the east nets are
heavier was not found.
