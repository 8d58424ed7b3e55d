route-13: a repeater at a slow ring input, and hold buffers found by their last name
======================================================================================

The stop's three ECO passes were run again on ``route-12``'s detailed route,
on six threads at commit 9baad2a. The clock tree, global route and detailed
route are ``route-12``'s. Three changes were in the ECO:

* the hold buffer move finds buffers inside modules by the last part of
  their names (1f91a3d);
* an input port whose own wire breaks the slew limit gets a BUFx6f repeater
  beside its pin;
* delay cells on paths that miss setup take the fastest cell that keeps the
  hold margin.

Passes
------

The figures are from the flow's logs, at SS unless named::

   eco 1   start ss -90.4, ff hold -3.9; 123 slew pins, 80 drivers sized,
           port_repeater_1_1 beside ring_in_payload[23]; 189 hold buffers,
           25 moved beside their loads; one DRT-1231 stop passed, 0 markers
   eco 2   start ss -0.8 tns -2.1, ff hold +7.4; 8 drivers sized; 5 hold
           buffers; 0 markers
   eco 3   1 hold buffer; 0 markers
   final   ss setup -12.4 tns -28.1 hold +34.1, ff setup +135.2 hold +8.5

The repeater cleared the slowest ring input in the first pass, and no pass
left a pin over the slew limit in its own timing. The delay cell step found
nothing to do, because each pass's setup repair had already met setup when
it ran. The final report then missed setup by 12.4 ps on a path that holds
no delay cell::

   rst_n (in)                         input external delay 250.0
   input4757/Y (BUFx6f)      14 loads   28.9
   u_egress/_15666_/Y (INVx1) 10 loads 276.9   slew 281.7
   u_egress/_15726_/Y (BUFx6f)          63.8
   u_egress/_15727_/Y (OR3x1)           92.9
   u_egress/u_tx0.u_tx_gate.u_icg/ENA                   slack -12.4

The second path is ``tx1_ready`` into ``u_tx1.occupancy[0]``, the path that
failed on ``route-12``. Both of its HB4xp67 cells stood because that path
met setup in the passes.

Fixes that followed
-------------------

Each pass now repairs setup with a 10 ps margin, and the delay cell step
works on every path within 15 ps of a miss (commits 75a570b and f57262c).
Hold misses that the repair leaves below its margin get a delay cell at
their pin where setup allows. ``route-14`` runs the three passes with these
changes on the same detailed route.

Not run: the sign-off of this layout, and a top on its views, because
``route-14`` replaces it.
