top-route-09: the top on route-14's views, stopped in its first ECO pass
=========================================================================

The top was built again from its clock tree on ``route-14``'s views, on
eight threads, with ``top-route-08``'s placement. The tree, global route and
detailed route ran at the commit after f57262c, and the ECO at 4cab338 and
then 48c2845.

Stages
------

The figures are from the flow's reports, at SS unless named::

   cts     same leaf steps as top-route-08; ss setup -5.0, ff hold -0.5
   grt     ss setup -108.0 tns -1671.7, ff hold -7.6
   route   3 markers; extracted ss setup -25.2, ff hold -4.2
   eco 1   12 delay buffers added and 9 taken out by the balance step;
           14 delay cells on paths near a setup miss made faster; 4 delay
           cells padded at hold misses left by repair (tx*_ready into u_stop2
           and u_stop5, hold +11.7 to +15.4 ps at FF); 389 hold buffers

The first pass then stopped, twice::

   Error: eco.tcl, 404 eco: marker net scan_en_leaf_38_13_0 is not in the design

Cause
-----

The router's marker report names the nets as the route stage left them. The
ECO renames each net that shares an instance's name (``net_names.tcl``)
before it reads the report, so ``scan_en_leaf_38_13_0`` was there as
``scan_en_leaf_38_13_0_net``. The first change (4cab338) took the missing
net for one that repair had taken out, which it was not, and the pass
stopped again at the same line. The marker step now looks the net up under
its new name as well (c2debeb). ``top-route-08`` met no such marker, since
its one marker lay on a net that kept its name.

Not run: the rest of the ECO, the final layout and the sign-off.
