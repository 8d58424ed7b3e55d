Multicast Cell Ring Specification
=================================

The multicast cell ring is one of the sixteen rings of the switch die. It
connects eight stops with two 25G line ports each, 400 Gb/s in all, through a
unidirectional slotted ring of 20 slots that runs at 1.125 GHz on ASAP7. A
cell enters at a stop's ingress, waits in that stop's ingress queue, is
inserted into a passing slot and is copied by every stop whose ports are set
in the slot's fanout bitmap. Each stop keeps its own output-queued egress
buffer.

The design is built as one hardened stop partition (``ring_stop``, planned at
about 22,000 cells, with 12 SRAM macros) placed eight times, and a top level
(``ring_top``, about 13,000 cells of its own) that holds the two wrap
stations, the configuration injector, the token generator, the PLL with its
control, the clock root and the reset distribution. With the stops this makes
about 189,000 cells, 96 SRAM macros and the PLL. The ports, registers, cell
and packet formats, latency anchors and reset behaviour are given in the
Interface Specification, and this document refers to them by name.

Operation
---------

Ingress
~~~~~~~

Each stop has two receive ports with registered ``ready`` outputs, backed by
two-beat skid buffers. The ingress assembles each cell into two 256-bit halves.
It starts the group lookup when beat 1 is taken without ``last`` and
completes it while the rest of the cell arrives, so a cell of one or two
beats never uses the table.
The table is one single-port 256 x 32 memory (``fakeram7_256x32``) that holds
the fanout bitmap and class of every group. Both ports share one 64-cell queue
made of two single-port 64 x 256 memories (``fakeram7_64x256``), which hold
the low and high halves of a cell at the same address. A free list manages
the queue, and the fanout and class of each queued cell stay in registers.

The head cell waits in the insert register, where the hop logic can reach it
in one cycle. When the queue is empty, the insert register loads straight from
the assembly registers, which keeps the single-port memories off the latency
path of an idle ring.

Ring and hop
~~~~~~~~~~~~

A slot holds a 512-bit payload and a 48-bit header, and every ring register
carries the whole slot. Each stop has two ring registers, stage A and stage B,
which sit side by side in one column at the centre of the stop. Each wrap
station has two more. The loop is therefore 8 x 2 + 2 x 2 = 20 registers, and
since one slot occupies each register, the ring holds exactly 20 slots and a
slot passes every point once in 20 cycles. The path from one stop's stage B to
the next stop's stage A is wire only.

In the cycle between stage A and stage B a stop receives, frees, inserts,
reserves and rewrites its congestion bits, as listed under Slot handling in a
stop in the Interface Specification. The decision is made in one cycle, so
that a slot freed by a stop can be refilled by the same stop in the same pass.

A multicast cell travels in one slot and is stored once at each receiving
stop. The slot carries the fanout bitmap, and each receiver clears its own
bits, so the slot is freed at the last receiver and can be refilled there.
A cell whose fanout includes its own stop's ports goes round the whole loop.
No cell crosses a hop twice.

Configuration cells use the same slots. Receive and the zero-fanout rule
apply to data slots only. A request is freed at its target stop, and a
response only at the west wrap station.

Reservation
~~~~~~~~~~~

A stop normally inserts into the first free slot that reaches it, so a stop
downstream of heavy inserters can see few free slots. Reservation restores
fairness. One token rides the ring in the ``token`` header bit. When it passes
a stop whose ingress level has reached ``RESERVE_THRESHOLD``, that stop
reserves the next slot leaving it that is not already reserved. Downstream
stops may still receive from the reserved slot, but none may fill it once it
frees, so it returns to its owner. Reservation driven by queue occupancy and
carried by a circulating token follows the queue occupancy based link
reservation of *Design and Analysis of a Scalable Terabit Multicast Switch*,
Chapter 5 (Section 5.2.2, Link Reservation, and Section 5.3, REQ-QOBDLR
Algorithm). The ring uses a single token and at most one reservation per stop,
which keeps the decision inside the one-cycle hop.

The west wrap station injects the token after reset and watches for it. If
the token is missing for ``TOKEN_TIMEOUT`` laps, the watchdog injects a new
one, and a second token seen within a lap is removed.

Backpressure
~~~~~~~~~~~~

Each egress port has a ``congested`` bit in every slot header. A stop writes
its own two bits into every slot that leaves it, so every other stop sees
every port's state at most one lap old. The bit of a local port is set from
the count of cells written for the port whose last beat has not been read
(``PORT_THRESHOLD``), from the free space of the whole buffer
(``FREE_THRESHOLD``) and from the level of the links write queue. An ingress
does not insert a head cell whose fanout names a congested port, and a stop
whose head cell is held this way does not reserve. A held head cell also
holds every cell behind it in the stop's queue, whatever their ports.

This is the threshold backpressure of *ΩSwitch: A High Speed ATM Switch for
Multicast and Unicast*, Section 3.3 (Output Queues and Backpressure
Mechanism), where every input is told the output queue state before each
slot. As in its round robin policy (Section 4.2, Round Robin Scheduling
Policy), a multicast cell is not split, and it waits until none of its
destinations is congested. How the sources of an oversubscribed port share it
is free, and a source can be held for as long as the overload lasts. The
per-port term keeps one stalled port from blocking its healthy sibling through
the common free space.

Egress
~~~~~~

An admitted cell passes a registered 512-bit write path and is written one
edge later into the buffer of eight 128 x 64 register files
(``fakeregfile_128x64``, 1R1W), with beat *k* of every cell in bank *k*. The
cell is stored once. Its buffer address is linked into one of four class
queues for each local port of its fanout, and a per-cell count of local ports
frees the buffer entry when the last of them has read the cell's last beat
from the banks. This is the buffer organisation of *Design and Analysis of a
Scalable Terabit Multicast Switch*, Section 3.2.1, with one linked list per
output and the cell address freed when every copy has been delivered, applied
at the output as in its Section 3.2.2. Queuing at the output follows *ΩSwitch:
A High Speed ATM Switch for Multicast and Unicast*, Section 2.1.2
(Output-Queued switches).

The links sit in a ninth register file with one write port. The entry of
each buffer cell holds the next cell for port 0 and for port 1. Lengths are
not stored, because every cell is eight beats. An arrival needs at most two
link writes, the tail links of the ports that admit it. The new cell's own
entry needs no write, because the end of a queue is known from its tail
register. When both ports' tails are the same cell, the two links merge into
one masked write. The writes pass through the links write queue, which drains
one write per cycle. Admission counts its room, and the dequeue side reads
through it for links not yet written.

Each transmit port serves its class queues in weighted round robin, in which
a class keeps its turn for max(weight, 1) cells. The scheduler picks one cell
ahead, so cells leave back to back except for the first-beat delay below, and
a class whose head link is still being fetched is skipped for that pick. Each
bank read is arbitrated between the two ports, and one read serves both when
they send the same cell. On a conflict the port that read in the previous
cycle wins, and otherwise the priority alternates, so only the first beat of
a cell can be delayed, by one cycle. A three-beat output buffer per port
absorbs the arbitration within a cell. A cell becomes visible to the transmit
scheduler only after its bank write.
The ``ready`` input of a transmit port drives its output register's load
enable directly, because a registered copy would lose or repeat a beat.

Configuration
~~~~~~~~~~~~~

Management requests arrive on ``mgmt_rx_*``. The configuration injector
answers requests for the top itself, and turns requests for a stop into
configuration cells that the west wrap station inserts into the ring. The
target stop executes the access and sends its response back in another cell,
which the west wrap station removes into the response queue. The injector
reserves a response entry before it issues a request and keeps at most one
request outstanding for each stop, so a stalled management output closes
``mgmt_rx_ready`` and never holds a ring slot.

Special cases
-------------

Refusal and order
~~~~~~~~~~~~~~~~~

A port refuses a cell when the buffer is full or the links write queue lacks
room. The refused bit stays set and the cell is offered again on the next
lap. To keep the order of cells from one ingress port to one egress port in
one class, the port then refuses every later cell until the refused ones have
been admitted, in the order in which they were first refused. The port keeps
a list of refused ``slot_id`` values for this, and since the ring has 20
slots the list needs at most 20 entries. With the reset thresholds, refusals
do not occur (see `Congestion thresholds`_). They occur only when the
thresholds are set below the derived headroom, and they then cost ring
capacity but never lose a cell.

Lost and duplicate tokens
~~~~~~~~~~~~~~~~~~~~~~~~~

A token can be lost or duplicated only by a fault or by ``TOKEN_TEST``.
Without a token no stop reserves, and insertion falls back to the first free
slot. The watchdog restores the token within ``TOKEN_TIMEOUT`` + 1 laps.
Two tokens would double the reservation rate and upset fairness, so the west
wrap station removes the second within a lap.

Malformed input
~~~~~~~~~~~~~~~

Cells of the wrong length, cells of a group with an empty fanout and
management packets of the wrong length are dropped and counted, as the
Interface Specification states. A management request with an unknown opcode
or target is answered with an error and has no effect.

Reset and start-up
~~~~~~~~~~~~~~~~~~

The core reset synchronizer clears asynchronously on ``core_rst_n`` or on a
low PLL lock, because the core clock may have stopped, and its output closes
the ports directly. ``RESET_STAGES`` register stages carry its output to every
stop and to the top's own logic (one chain for each end of the die), so every
stop and both wrap stations leave reset in the same cycle.
The synchronizer's last stage has one copy for each group of ports (the
management port and the line ports of each stop) and one that starts the stage
chains. Because all copies share the clear and the stage before them, every
port opens at the same edge. The synchronizer releases ``RESET_RELEASE_EDGES``
= ``RESET_STAGES`` + 3 edges after its clear ends. A clear of any length,
however short, has therefore passed the register stages and put every stop in
reset before the ports reopen. The stops then clear their group tables in 256
cycles, which is why ``mgmt_rx_ready`` stays low for ``INIT_CYCLES``. The
Interface Specification gives the edges and what each reset loses.

Floorplan
---------

The stops sit in two rows of four with the spine between them. The top row
(``u_stop0`` to ``u_stop3``) is placed R0 and carries the ring from west to
east. The bottom row (``u_stop4`` to ``u_stop7``, with ``u_stop4`` at the east
end) is placed R180 and carries it back from east to west. The wrap stations
close the ring in columns at both ends of the die, with one slot stage at each
row's height.

::

    west                  north edge: line ports 0 to 7                  east
    +----+------------+------------+------------+------------+----+
    |    | u_stop0 R0 | u_stop1 R0 | u_stop2 R0 | u_stop3 R0 |    |
    |    | ring ->    | ->         | ->         | ->         |    |
    | W  +------------+------------+------------+------------+  E |
    |wrap| mgmt, config, token  [PLL + keep-out]  clock root |wrap|
    |    +------------+------------+------------+------------+    |
    |    | <- ring    | <-         | <-         | <-         |    |
    |    |u_stop7 R180|u_stop6 R180|u_stop5 R180|u_stop4 R180|    |
    +----+------------+------------+------------+------------+----+
                          south edge: line ports 8 to 15

Every stop has its ring input on its west edge and its ring output on its east
edge, each bit at the same height on both, so the 560-bit buses cross the
channels as straight wires between matching pins. The line ports are on the
stop's outward edge, and clock, reset, scan and ``stop_id`` on its spine
edge. The top places its line port pins directly above or below each stop's
own pins, and its management, clock, reset and test pins on the west edge in
the band of the spine. The channels between stops are 10 um wide at most.

The spine holds the PLL at its centre with its pins facing north, and the top
logic beside it. The PLL's keep-out extends 8 um around its 40 x 30 um
outline, so it blocks a 56 x 46 um area in which there are no cells and no
signal routing on any layer. The PLL's own pin nets enter straight through
the north side of the halo, and only the PLL supply straps (``VDD_PLL``,
``VSS``) cross it. A routing band above and below the keep-out carries the
clock, reset, configuration and scan routes past the PLL. The configuration
injector and the token generator sit at the west end beside the west wrap
station, and the PLL control, clock root and reset distribution beside the
PLL.

Inside a stop, the hop column (stages A and B and the decision logic) sits at
the centre. The ingress memories fill the west half and the egress register
files the east half. Every signal pin of these macros is on one vertical M4
edge, so a macro can face only west or east. Macros are therefore paired pin
to pin (R0 and MY) around common vertical channels, the pin escapes run over
the macros on M5 and M6, and room is left beside each input for the hold
buffers that the memories' 50 ps hold time needs. The decision cone at the hop
column uses LVT or SLVT cells within the limit of 28% SLVT. The Floorplan
document gives the coordinates and the placement scripts.

The stops route signals on M1 to M6 and carry their supply pins on M6. The
top routes signals on M1 to M7 and keeps M8 and M9 for power. Its grid runs on
M7 to M9, joins the stops' M6 pins through M7, and is fed at bump sites on
M9. ``VDD_PLL`` has its own bump and straps, and the core grid stops at the
edge of the keep-out.

Clocking
--------

The PLL (``fabric_pll``) multiplies the 125 MHz reference by 9 and gives
1.125 GHz with 12 ps of period jitter, which is part of the 30 ps setup
uncertainty. Its output drives the clock root beside it, where two clock
muxes select ``scan_clk`` (100 MHz) in scan mode for the core and reference
domains. One balanced tree runs along the spine from the clock root to the
``clk`` pin of every stop and to the top's own registers.

==========================================  ======  ======  ======
Figure                                      Budget  Limit   Margin
==========================================  ======  ======  ======
insertion, PLL output to a stop's ``clk``   300 ps
insertion, stop ``clk`` to a stop flop      250 ps
insertion, PLL output to any flop           550 ps  595 ps  45 ps
skew, flop to flop across both levels       80 ps   100 ps  20 ps
==========================================  ======  ======  ======

The top's own registers are balanced to a stop pin's arrival plus the stop's
mean internal latency, not to the pin, because the wrap stations and the
stops exchange slots register to register. The skew budget is therefore set
between flops, across both levels. The target at SS is 25 ps later than the
stops' mean, because the top's delay buffers speed up more at FF than the
stops' trees do. With no lag, the top's earliest register stood 106.6 ps
before the latest stop flop at FF (``top-route-12``).

The top's register groups take their delay from one chain of SLVT buffers
beside the clock root, which they share. Each group hangs on the chain
output nearest its target through a buffer of its own. The stop tree's root
buffer stands midway between its two branches, so both chains to the stop
columns have the same length.

The balance is made three times. The clock tree stage balances on placement
estimates, which were up to 36 ps off a branch's routed arrival. The first
ECO pass then measures each stop column and each register group on the
routed top's extracted parasitics, adds delay buffers ahead of the early
columns and groups, and takes them out of the late groups' chains. The later
passes route nets again around their new cells, and that can lengthen a net
of the stop tree. After the last pass, the columns are brought together at SS
by giving column and branch buffers a slower threshold voltage, which changes
no wire.

The ring hops from ``u_stop1`` to ``u_stop2`` and from ``u_stop5`` to
``u_stop6`` cross from the stop tree's west branch to its east branch. Their
launch and capture clocks share only the stop tree's root, so the 5% derates
act on both branches in full, about 15 ps more than on a hop within one
branch. These two hops therefore set the flat setup slack, and the columns
are balanced so that both see the same clock difference.

A stop's timing view holds its internal clock latency as a fixed check
value, which the top's derates do not reach. Across both levels the capture
clock inside the stop is late-derated as well, so a hold path from the top
into a stop pin keeps the flow's 10 ps hold margin plus 5% of the stop's
longest internal clock path at FF (20.1 ps with the current views). After
the last ECO pass, the top's cells on such paths take slower threshold
voltages up to that target, as far as setup at SS keeps a 20 ps guard.

The reference domain holds the PLL control. Its registers drive the PLL's
``reset`` and ``div`` inputs directly to meet the PLL's 150 ps setup and
100 ps hold to ``ref_clk``. The lock output is asynchronous and has a
synchronizer in each domain that reads it.

No core clock otherwise leaves the block, so the clock tree also drives the
output ``core_clk_out``. Its port buffer has a buffer chain of its own from
the clock root and hangs on the shared delay chain like a register group, so
the clock reaches the pin at the latency of the top's registers, which are
balanced to the stops' flops. The line and management ports are timed
against ``core_clk_out`` at its pin in functional mode, at every corner, in
the sign-off and in the flat timing across both levels.

Every flip-flop except the reset synchronizers has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Scan uses muxed scan
flops, clock gates whose test enable is ``scan_en``, and lockup latches where
a chain crosses a partition boundary or leaves the reference domain. Each
stop has two chains and the top two of its own, 18 in all. In scan mode the
clock root clocks the reference domain with ``scan_clk`` too, and its
registers form the end of the top chain whose end lies nearest the PLL
(chain 16), behind the core registers and ahead of that chain's lockup
latch. These registers are left off the chains:

* the first stages of the two lock synchronizers, which must sample the
  asynchronous lock alone,
* the stages of the core and reference reset synchronizers and the copies of
  the core synchronizer's last stage beside the ports, because they are
  cleared asynchronously and no ASAP7 scan flop has a clear.

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

The stop's macro area comes from the LEF outlines.

=======================  =====  ===============  ===========  ==========
Macro                    Count  Size (um)        Each (um2)   All (um2)
=======================  =====  ===============  ===========  ==========
``fakeram7_256x32``      1      8.36 x 42.0      351.1        351.1
``fakeram7_64x256``      2      33.25 x 46.8     1,556.1      3,112.2
``fakeregfile_128x64``   9      8.36 x 33.6      280.9        2,528.1
Total                    12                                   5,991
=======================  =====  ===============  ===========  ==========

The standard cells of about 22,000 instances, with scan and tap cells, are
estimated at 3,600 um2. At 56% utilization the core area is (5,991 + 3,600) /
0.56 = 17,130 um2, which at an aspect ratio of 2:1 gives 185 x 92.5 um. The
planned outline is therefore about 186 x 93 um, snapped to the row and site
grid, with the 186 um sides along the ring. Trial synthesis gave 33,355 cells
at an ``EGRESS_DEPTH`` of 64, about 35,000 at 128 and 40,612 at 256, against
the planned 22,000. The depth is therefore 64, the one that comes nearest the
planned size, and the README gives the counts. Utilization is counted as
standard cells plus macros over the core area, after placement with scan flops
and before the clock tree. The outline is fixed at RTL freeze from the trial
placement and never grows. The README and runs/ give the measured cell area
and utilization.

Latency
~~~~~~~

The requirement is that a cell's last receive beat reaches its farthest
receiver's buffer within 25 cycles when a slot is free. The farthest receiver
is the source stop itself, which the cell reaches after a whole loop.

=====  ==============================================================
Edge   Lone cell into an empty queue on an idle ring
=====  ==============================================================
0      last beat registered
1      insert register loads from the assembly registers
2      cell in stage B of the source stop
21     cell in stage A of the source stop, 19 edges later
22     egress write register loads
23     bank write
=====  ==============================================================

When both ports finish a cell in the same cycle, the port 1 cell loads the
queue's write register at edge 1. The insert register takes it from that
register, bypassing the SRAM, at the edge at which the port 0 cell leaves
(edge 2 on an idle ring), so it enters stage B at edge 3 and is written at
edge 24. The plan allowed a queue write and read (edge 25), which leaves no
margin, so no stage may be added on this path (Design Review, DR1 and DR13).

Hop load
~~~~~~~~

A 25G port carries 25e9 / 512 = 48.8 M cells per second, which is 0.0434
cells per cycle at 1.125 GHz, or 0.087 cells per cycle for a stop. A cell is
freed at its last receiver and never passes a hop twice, so with no refusals
each hop carries at most 8 x 0.087 = 0.696 slots per cycle, within the
required 0.7. Configuration cells and refused laps add to this load, so the
figure holds for data traffic with the reset thresholds. Below one slot per
cycle on every hop, each stop finds free slots at its own offered rate, and
reservation bounds the wait of a stop downstream of heavy inserters, so the
ingress queues do not grow.

Congestion thresholds
~~~~~~~~~~~~~~~~~~~~~

A stop writes its bits into every slot that leaves it, so another stop learns
of a change within one lap, and every cell that it inserted before then
arrives within that lap. At most one slot arrives at a stop per cycle, and a
bit is set three edges after the admission that it counts, so at most 22 cells
arrive after that admission. A stop replaces its own two bits by its local
state when it inserts or reserves. Without that, its own cells would be held
only after its bits had gone round the ring, and then need a second lap to
arrive, which doubles the headroom to 42.

* Free space. Both ports become congested when the free cells fall to
  ``FREE_THRESHOLD``. At most 22 more cells arrive, so ``FREE_THRESHOLD``
  must be at least 22 for no cell to be refused for want of a buffer. The
  reset value of 24 leaves two cells of margin.
* Per port. A port whose sink has stopped holds at most
  ``PORT_THRESHOLD`` + 22 cells. Two such ports must fit beside the free-space
  limit, so 2 x ``PORT_THRESHOLD`` + 22 must be at most
  ``EGRESS_DEPTH`` - ``FREE_THRESHOLD`` = 40, which gives the reset value of 9.
  With one stalled port at 31 cells, the sibling can hold 64 - 31 - 24 = 9
  cells before the free space congests it, the same as its own threshold
  of 9. A healthy port is therefore held back only by its own backlog.
  A port drains one cell every eight cycles, almost three times its share of
  the line rate, so its backlog at line rate stays below 9 outside bursts.
* Links write queue. Both ports become congested when the queue holds 8 or
  more writes, queued or staged. The Protocol Models document (section
  Findings) shows that this term is needed, because without it a long burst
  fills the queue before the buffer and cells are refused.

``EGRESS_DEPTH`` can be 64, 128 or 256. A depth of 64 or 128 uses the eight
128-entry bank macros, half or whole, and 256 needs two macros a bank, 17
egress macros in all. The reset values of the thresholds are derived for 64.
If you set another depth, keep ``FREE_THRESHOLD`` at 22 or more, and
2 x ``PORT_THRESHOLD`` + 22 at or below ``EGRESS_DEPTH`` - ``FREE_THRESHOLD``,
so that a stalled port and a sibling at its own threshold stay within the
free-space limit together. With a depth of 256, ``EGRESS_FREE`` saturates at
255 because the field has eight bits.

Links write queue
~~~~~~~~~~~~~~~~~

The links write queue holds 35 entries. A cell is admitted only when the
queued entries, the staged entries, two for each arrival still in flight
(including the one being decided) and two more add up to at most 35. An
arrival adds at most two writes and one write drains each cycle, so the total
rises by at most one per cycle while the queue drains. At the admission that
first brings the queue level to the congestion level of 8 entries, the total
is at most 8 + 5. Because the last cell that can still arrive is decided 22
cycles later, the queue needs 8 + 27 = 35 entries. A cell that finds too
little room is refused and retried on the next lap, never lost.

Other sizes
~~~~~~~~~~~

The response queue has 8 entries, one for each stop, since at most one
request is outstanding per stop and an entry is reserved before a request is
issued. ``INIT_CYCLES`` = 320 covers the 256-cycle group table sweep that
starts when the stops leave reset, with 64 cycles to spare.
``RESERVE_THRESHOLD`` = 8 of the 64 ingress cells starts reservation early.
*Design and Analysis of a Scalable Terabit Multicast Switch*, Section 5.5.2,
chooses a low threshold for the same reason, so that reservation follows a
rising load quickly.

Power and IR drop
~~~~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% limit on the core rail is divided
between them, with 1% inside a stop and 2% at the top. The PLL rail is held to
2% on its own. IR analysis uses 1.5 mW for every SRAM macro (18 mW for the 12 macros of
a stop, 144 mW for all 96) and 5 mA for the PLL.

Timing
~~~~~~

At 888.8 ps, after the 30 ps uncertainty, the OCV derate and the register
overheads, about 789 ps remain for the hop decision. The decision covers the
refused-list compare, admit, zero detect, insert, a select tree to 550 bits and
the output mux, which sum to an estimated 891 ps in RVT cells. The design therefore
computes the order match and the other-bits-zero terms in parallel from stage
A, keeps stages A and B side by side so the decision has no long wire, and
uses LVT or SLVT cells in the cone.

The crossing wire moves to the hop between stops. From one stop's stage B at
its centre to the next stop's stage A is about 200 um, some 300 ps with
repeaters, in a cycle with no logic. The wrap hops span about half a
partition's height plus half the spine. The transmit ``ready`` path has about
500 ps inside the block after the 355 ps port delay. The partition port
budgets are derived in the Constraints document.

Results
-------

Cell counts, utilization, slack, clock latency and skew, IR drop, latency and
throughput are measured by the flow, the testbench and the sign-off runs. The
README and runs/ give them. Figures that rest on an abstract or typical-only
SRAM model are marked there as estimates.
