Interface Specification
=======================

The multicast cell ring switches 64-byte cells among sixteen 25G line ports.
Eight stops (``ring_stop``, instances ``u_stop0`` to ``u_stop7``) each serve
two ports and sit on one slotted ring of 20 slots. The top level
(``ring_top``) closes the ring with two wrap stations and holds the
configuration path, the reservation token, the PLL and the clock root. This
page gives everything you see at the ports and registers. A testbench can be
written from it alone.

Constants
---------

The names below are those of the package ``ring_pkg``, apart from
``EGRESS_DEPTH``, which is a parameter of ``ring_stop``.

=======================  =======  ==================================================
Name                     Value    Meaning
=======================  =======  ==================================================
``STOPS``                8        stops on the ring
``PORTS``                16       line ports, port *p* is local port *p* mod 2 of
                                  stop *p* div 2
``RING_SLOTS``           20       slots on the ring, equal to the loop in cycles
``BEATS``                8        64-bit beats in a cell
``EGRESS_DEPTH``         64       cells in the egress buffer of each stop (64, 128
                                  or 256)
``RESET_STAGES``         3        register stages from the core reset synchronizer
                                  to each stop and to the top's own logic
``RESET_RELEASE_EDGES``  6        core edges from the end of a reset to the
                                  reopening of the ports (``RESET_STAGES`` + 3)
``INIT_CYCLES``          320      core cycles for which ``mgmt_rx_ready`` stays low
                                  after the core logic leaves reset
=======================  =======  ==================================================

The ingress queue of a stop holds 64 cells, and the response queue of the
configuration injector holds 8 responses.

Ports of ring_top
-----------------

Line port *p* (0 to 15) connects to local port *p* mod 2 of ``u_stop``\ *p*
div 2. The line and management ports are synchronous to ``core_clk``, which
leaves the block on ``core_clk_out``. Their input and output delays are given
against ``core_clk_out`` in the Integration Notes.

=====================  =====  ===  ==========  =====  ==============================================
Port                   Width  Dir  Clock       Edge   Meaning
=====================  =====  ===  ==========  =====  ==============================================
``rx<p>_data``         64     in   core_clk    N, S   beat of a received cell
``rx<p>_valid``        1      in   core_clk    N, S   the source offers a beat
``rx<p>_last``         1      in   core_clk    N, S   the beat ends a cell
``rx<p>_ready``        1      out  core_clk    N, S   the stop takes a beat at the next edge
``tx<p>_data``         64     out  core_clk    N, S   beat of a transmitted cell
``tx<p>_valid``        1      out  core_clk    N, S   the stop offers a beat
``tx<p>_last``         1      out  core_clk    N, S   the beat ends a cell (beat 7)
``tx<p>_ready``        1      in   core_clk    N, S   the sink takes the beat
``mgmt_rx_data``       64     in   core_clk    W      beat of a management request
``mgmt_rx_valid``      1      in   core_clk    W      a request beat is offered
``mgmt_rx_last``       1      in   core_clk    W      the beat ends a request
``mgmt_rx_ready``      1      out  core_clk    W      the injector takes a beat
``mgmt_tx_data``       64     out  core_clk    W      beat of a management response
``mgmt_tx_valid``      1      out  core_clk    W      a response beat is offered
``mgmt_tx_last``       1      out  core_clk    W      the beat ends a response
``mgmt_tx_ready``      1      in   core_clk    W      the receiver takes the beat
``core_clk_out``       1      out  core_clk    W      forwarded core clock, 1.125 GHz
``ref_clk``            1      in   ref_clk     W      PLL reference, 125 MHz
``scan_clk``           1      in   scan_clk    W      scan shift clock, 100 MHz
``ref_rst_n``          1      in   async       W      reference domain reset, active low
``core_rst_n``         1      in   async       W      core domain reset, active low
``scan_mode``          1      in   static      W      test mode, selects ``scan_clk``
``scan_en``            1      in   scan_clk    W      shift enable
``scan_in``            18     in   scan_clk    W      scan chain inputs
``scan_out``           18     out  scan_clk    W      scan chain outputs
``VDD``, ``VSS``                               M9     core supply and ground (bumps)
``VDD_PLL``                                    M9     PLL supply from its own bump
=====================  =====  ===  ==========  =====  ==============================================

Ports 0 to 7 are on the north edge above stops 0 to 3, and ports 8 to 15 are
on the south edge below stops 4 to 7. Because the bottom row is rotated, port
8 is at the east end of the south edge. The west-edge ports sit in the band of
the spine. Scan chains 2\ *s* and 2\ *s* + 1 run through ``u_stop``\ *s*,
and chains 16 and 17 through the top's own logic.

Ports of ring_stop
------------------

Edges are given for the stop in its own R0 orientation. The stops of the
bottom row are placed R180, so their west edge faces east on the die.

=====================  =====  ===  ========  =====  ==============================================
Port                   Width  Dir  Clock     Edge   Meaning
=====================  =====  ===  ========  =====  ==============================================
``clk``                1      in             S      ``core_clk``, or ``scan_clk`` in shift mode
``rst_n``              1      in   clk       S      synchronous reset, active low, from the top's
                                                    reset stages
``stop_id``            3      in   static    S      stop number, tied to *s* for ``u_stop``\ *s*
``scan_mode``          1      in   static    S      test mode
``scan_en``            1      in   clk       S      shift enable
``scan_in``            2      in   clk       S      scan chain inputs
``scan_out``           2      out  clk       S      scan chain outputs (tied low in the RTL)
``ring_in_payload``    512    in   clk       W      slot payload from the upstream neighbour
``ring_in_header``     48     in   clk       W      slot header from the upstream neighbour
``ring_out_payload``   512    out  clk       E      slot payload to the downstream neighbour
``ring_out_header``    48     out  clk       E      slot header to the downstream neighbour
``rx<n>_data``         64     in   clk       N      receive port *n* (0, 1), as ``rx<p>_*`` of
                                                    the top
``rx<n>_valid``        1      in   clk       N
``rx<n>_last``         1      in   clk       N
``rx<n>_ready``        1      out  clk       N
``tx<n>_data``         64     out  clk       N      transmit port *n* (0, 1), as ``tx<p>_*`` of
                                                    the top
``tx<n>_valid``        1      out  clk       N
``tx<n>_last``         1      out  clk       N
``tx<n>_ready``        1      in   clk       N
``VDD``, ``VSS``                             M6     supply pins
=====================  =====  ===  ========  =====  ==============================================

Each ring output bit is at the same height on the east edge as the matching
input bit on the west edge. Stage A registers ``ring_in_*`` directly and stage
B drives ``ring_out_*`` directly. The line ports behave exactly as those of
the top, except that the top also gates them with its reset (see `Reset`_).

Ring slot
---------

Every ring register holds a whole slot of 560 bits: a 48-bit header and a
512-bit payload.

=====  ===============  ========================================================
Bits   Field            Meaning
=====  ===============  ========================================================
0      ``busy``         the slot carries a cell (data or configuration)
2:1    ``kind``         0 data, 1 configuration request, 2 configuration
                        response (3 is never generated and is treated as data)
18:3   ``fanout``       bit *p* is set while egress port *p* has still to
                        receive the cell (zero in configuration slots)
20:19  ``class``        egress class queue 0 to 3 (zero in configuration slots)
21     ``reserved``     the slot is held for stop ``owner``
24:22  ``owner``        stop that holds the reservation
25     ``token``        the reservation token rides this slot
30:26  ``slot_id``      0 to 19, stamped by the west wrap station on every pass
46:31  ``congested``    bit *p* set means egress port *p* is congested
47     ``spare``        always written 0
=====  ===============  ========================================================

Beat *k* of a data cell is ``payload[64k+63:64k]``. An empty slot (``busy``
low) carries a payload of no meaning, which stops need not clear. After reset
every slot is empty and unreserved, and carries no token.

A configuration slot uses payload words 0 and 1 (``payload[63:0]`` and
``payload[127:64]``). Word 0 has the layout of beat 0 of a management request
(opcode, target, tag, address), and in a response also the status in bit 32.
In a response the opcode has bit 3 set, as on ``mgmt_tx``.
Word 1 holds the write data of a request or the read data of a response. The
rest of the payload has no meaning.

Slot handling in a stop
~~~~~~~~~~~~~~~~~~~~~~~

A slot spends one cycle between stage A and stage B of each stop, and the
stop applies these steps to it in that cycle, in this order.

#. Receive. In a busy data slot, each local port whose ``fanout`` bit is set
   admits the cell and clears its bit, or refuses it and leaves the bit set.
   A port admits only when its list of refused cells is empty or holds this
   ``slot_id`` at its head, the buffer has a free cell, and the links write
   queue has room for the cell's writes. A refused ``slot_id`` that is not yet
   in the list is appended to it (at most 20 entries).
#. Free. A data slot whose ``fanout`` is zero after receive is freed. It
   leaves with ``fanout`` 0 and its ``kind`` unchanged. A configuration
   request whose target equals ``stop_id`` is taken and freed. A configuration response is never freed by a stop.
#. Insert. A slot that is free, and unreserved or reserved for this stop,
   takes the stop's waiting configuration response, or else its head data
   cell. The head cell is held while its fanout names a congested port. The
   stop reads congestion from the arriving ``congested`` bits, with its own
   two bits replaced by its current local state. Filling a slot reserved for
   this stop clears ``reserved``. A free slot reserved for this stop with
   nothing to insert is released (``reserved`` cleared). ``owner`` keeps its
   value when ``reserved`` clears.
#. Reserve. When the slot in stage A carries the token, the stop may reserve.
   It does so when ``INGRESS_LEVEL`` is at or above ``RESERVE_THRESHOLD``, it
   holds no reservation, and it has a valid head cell that is not held by
   congestion. The conditions use the stop's state before this slot's steps,
   so a reservation that ends on this slot still counts as held. It then
   marks the first slot leaving it that is not already reserved (this slot
   included) with ``reserved`` and ``owner`` set to its ``stop_id``, unless
   it fills that slot with its head cell. A slot that it fills with its
   response is marked. A stop holds at most one reservation,
   which ends when the reserved slot comes back to it.
#. Congestion. The stop writes its own two ``congested`` bits into every slot
   leaving stage B. The counts below, ``EGRESS_FREE`` among them, take in an
   admitted cell at its buffer write edge *W*, and the bits follow one edge
   later. Local port *p* is congested when any of these holds:

   * the cells written for *p* whose last beat has not been read reach
     ``PORT_THRESHOLD``,
   * the free buffer cells are at or below ``FREE_THRESHOLD``,
   * the links write queue holds 8 or more writes, queued or staged.

``token`` and ``slot_id`` pass through a stop unchanged. The east wrap
station passes every slot unchanged. The west wrap station numbers the slots
0 to 19 in the order in which they pass it, starting from 0 after reset. It
also inserts configuration requests, removes configuration responses, injects
the token after reset and runs the token watchdog.

Line cells
----------

Receive
~~~~~~~

A cell is eight beats of 64 bits on ``rx<p>_*``, with ``last`` on the eighth.
A beat is transferred at a rising edge of ``core_clk`` at which both ``valid``
and ``ready`` are high. Bits 7:0 of beat 0 carry the multicast group number
(0 to 255). The whole cell, beat 0 included, is the payload and leaves
unchanged on every transmit port of its fanout.

The stop looks up the group table with the group number of beat 0, starting
when beat 1 is taken without ``last``. A cell of one or two beats never uses
the table. The entry gives the fanout bitmap and the class (see
`Stop registers`_). A cell is then queued in the
ingress queue of its stop, and ``RX0_CELLS`` or ``RX1_CELLS`` counts it.

A cell ends at the beat that carries ``last``. A cell of any length other
than eight beats is dropped whole and counts once in ``RX_DROPS``. Beats past
the eighth of an over-long cell are taken at the normal rate and discarded up
to and including ``last``. A cell whose group entry has an all-zero fanout is
also dropped and counted in ``RX_DROPS``. A dropped cell is never counted in
``RX0_CELLS`` or ``RX1_CELLS``. ``RX_DROPS`` counts a dropped cell once the
cells before it on its port have been queued.

``rx<p>_ready`` is low while the stop is in reset or clearing its group table
and while the ingress queue cannot take another cell. The source may raise
``valid`` at any time. Besides the 64 queued cells and the insert register,
which ``INGRESS_LEVEL`` counts, each receive port can hold one complete cell
in its assembly registers. It is queued, and counted in ``RX<n>_CELLS``, once
the queue has room.

Transmit
~~~~~~~~

A copy leaves ``tx<p>_*`` as eight beats with ``last`` on beat 7. Once
``valid`` is high, ``data`` and ``last`` stay stable until the beat is taken.
The beats of one cell, and successive cells, follow back to back while
``tx<p>_ready`` is high, except that a cell's first beat comes one cycle late
when the other port starts a different cell in the same cycle (see `Meeting
requests`_). A low ``ready`` holds the current beat, so no beat is lost or
repeated.
``TX0_CELLS`` or ``TX1_CELLS`` counts a cell when its last beat is taken.

Each transmit port serves its four class queues in weighted round robin by
whole cells, with the weights in ``CLASS_WEIGHTS``. A class keeps its turn
for max(weight, 1) cells. Cells from one ingress port to one egress port in
one class leave in the order in which they entered. Across classes or across
ingress ports the order is free, and a testbench must not check it.

A buffer entry is freed when the last local port of its fanout has read the
cell's last beat from the banks. Up to four beats of the cell may then still
wait in that port's output path.

Management packets
------------------

Every request on ``mgmt_rx_*`` is exactly two beats. Reserved bits are
ignored.

====  ======  ===========  ======================================================
Beat  Bits    Field        Meaning
====  ======  ===========  ======================================================
0     3:0     opcode       1 write, 2 read
0     7:4     target       0 to 7 stop, 8 top
0     15:8    tag          returned unchanged
0     31:16   address      32-bit register word address
0     63:32   reserved
1     31:0    data         write data, ignored for reads
1     63:32   reserved
====  ======  ===========  ======================================================

Every response on ``mgmt_tx_*`` is two beats with ``last`` on beat 1.

====  ======  ===========  ======================================================
Beat  Bits    Field        Meaning
====  ======  ===========  ======================================================
0     3:0     opcode       request opcode with bit 3 set (9 write
                           acknowledge, 10 read data)
0     7:4     target       as in the request
0     15:8    tag          as in the request
0     31:16   address      as in the request
0     32      status       0 done, 1 error
0     63:33   zero
1     31:0    data         read data, 0 for writes
1     63:32   zero
====  ======  ===========  ======================================================

A packet of other than two beats is dropped without a response and counted in
``MGMT_DROPS``. A two-beat packet with an unknown opcode or a target above 8
is answered by the injector with status 1 and has no effect. An answer with
status 1 from the injector carries data 0. A write to a
read-only or unmapped address is answered with status 1 and has no effect. A
read of an unmapped address returns 0 with status 1. A read of a write-only
register (``TOKEN_TEST``, ``COUNTER_CLEAR``) returns 0 with status 0.

Every well-formed request gets exactly one response, unless a reset
intervenes.

Stop registers
--------------

Target 0 to 7 selects the stop of that number. Registers are 32 bits wide.
Bits outside a field are ignored on writes and read as 0. Counters are 32 bits
and wrap.

=============  =====================  ======  ==============  ==========================================
Address        Name                   Access  Reset           Meaning
=============  =====================  ======  ==============  ==========================================
0x000          ``STOP_ID``            RO      ``stop_id``     [2:0] stop number
0x001          ``RESERVE_THRESHOLD``  RW      8               [6:0] ingress level (cells) at or above
                                                              which the stop reserves
0x002          ``PORT_THRESHOLD``     RW      9               [7:0] a port is congested when its cells
                                                              written and not yet read reach this
                                                              value
0x003          ``FREE_THRESHOLD``     RW      24              [7:0] both ports are congested when free
                                                              buffer cells are at or below this value
0x004          ``CLASS_WEIGHTS``      RW      0x01010101      [8c+7:8c] weight of class *c*
0x005          ``COUNTER_CLEAR``      WO      n/a             any write clears every counter of the stop
0x010          ``RX0_CELLS``          RO      0               cells queued from rx0
0x011          ``RX1_CELLS``          RO      0               cells queued from rx1
0x012          ``TX0_CELLS``          RO      0               cells sent on tx0
0x013          ``TX1_CELLS``          RO      0               cells sent on tx1
0x014          ``RX_DROPS``           RO      0               cells dropped at ingress
0x015          ``INSERTED``           RO      0               data cells inserted into the ring
0x016          ``ADMITTED``           RO      0               buffer writes of data cells, one for
                                                              each pass in which a port admits
0x017          ``REFUSED``            RO      0               port refusals, one for each local
                                                              fanout bit left set on a pass
0x018          ``BUSY_SLOTS``         RO      0               cycles in which stage B held a busy slot
0x019          ``CYCLES``             RO      0               core cycles since reset or the last clear
0x01A          ``INGRESS_LEVEL``      RO      0               [6:0] cells in the ingress queue and the
                                                              insert register
0x01B          ``EGRESS_FREE``        RO      64              [7:0] free cells in the egress buffer
0x100..0x1FF   ``GROUP[g]``           RW      0               group entry *g*: [15:0] fanout,
                                                              [17:16] class, [31:18] reserved
=============  =====================  ======  ==============  ==========================================

``BUSY_SLOTS`` divided by ``CYCLES`` is the load on the hop out of the stop.
The thresholds and their reset values are derived in the Multicast Cell Ring
Specification, section Congestion thresholds.

Top registers
-------------

Target 8 selects the top. The injector answers these requests itself, without
a ring slot. Bits outside a field are ignored on writes and read as 0.

=======  =====================  ======  =====  ==================================================
Address  Name                   Access  Reset  Meaning
=======  =====================  ======  =====  ==================================================
0x000    ``PLL_STATUS``         RO      1      [0] PLL lock, synchronized to ``core_clk``
0x001    ``TOKEN_TIMEOUT``      RW      4      [7:0] laps without a token before the watchdog
                                               injects one (0 counts as 1)
0x002    ``TOKENS_INJECTED``    RO      0      tokens injected after reset and by the watchdog
0x003    ``TOKENS_REMOVED``     RO      0      duplicate tokens removed
0x004    ``TOKEN_TEST``         WO      n/a    bit 0 removes the token at its next pass, bit 1
                                               injects a second token into the next slot
0x005    ``MGMT_DROPS``         RO      0      malformed management packets dropped
=======  =====================  ======  =====  ==================================================

Outside ``scan_mode``, ``PLL_STATUS`` reads 1 whenever a request can be
answered, because the core is held in reset while the PLL is unlocked.
``TOKENS_INJECTED`` counts the token injected after reset, so it reads 1 once
the ring runs. A token injected through ``TOKEN_TEST`` is not counted. With
both ``TOKEN_TEST`` bits in one write, which tokens are removed and counted is
free, and the ring again holds one token within ``TOKEN_TIMEOUT`` + 1 laps.

Configuration path
------------------

The configuration injector takes a request from ``mgmt_rx_*`` only after it
has reserved a response entry for it. A request for the top is answered from
the response entry directly. A request for stop *s* becomes a configuration
request cell (``kind`` 1, ``fanout`` 0, ``class`` 0). A request for a stop
waits at the west wrap station for a slot that is free and unreserved, so it
is not answered while none passes, for example under an offered load above
the line rate, or while refused cells behind a stopped sink fill the ring.

Stop *s* takes the request cell whose target equals its ``stop_id`` and frees
the slot. Other stops pass it on untouched and never receive it as data. The
stop executes the access and inserts the response cell (``kind`` 2) into the
next slot that is free and either unreserved or reserved for it, ahead of its
own data. The west wrap station removes every response cell, frees its slot
and writes the response into its reserved entry. The response queue sends
entries on ``mgmt_tx_*`` in request order, across all targets.

At most one request is outstanding for each stop. ``mgmt_rx_ready`` is low
in these cases:

* while the core logic is in reset and for ``INIT_CYCLES`` cycles after it
  leaves reset (see `Reset`_),
* while no response entry is free,
* while a parsed request for a stop waits for the previous response of that
  stop.

The eight response entries do not bound the requests that have been taken
and not yet answered, because an entry frees once its last beat is in the
output register. A source follows ``mgmt_rx_ready`` alone.
``mgmt_rx_ready`` can fall at any beat, so a management source must hold a
beat until it is taken. A stalled ``mgmt_tx_ready`` therefore stops the
management input after eight responses but never holds a ring slot or loses a
response. The interface promises request order only for the responses of
one target. Across targets a testbench must accept any order, and the tag
identifies each response.

Latency anchors
---------------

Edges are rising edges of ``core_clk``. The anchors hold on an idle ring (no
busy or reserved slot), with an empty ingress queue at the source stop, an
idle receiving port with empty class queues, and a sink that holds ``ready``
high.

===========================================  =====================================
Event                                        Edge
===========================================  =====================================
last receive beat taken (``valid``,          0
``ready`` and ``last`` high)
insert register loads                        1
cell in stage B of the source stop           2
cell in stage A of a receiving stop          *a*
egress write register loads                  *a* + 1
bank write and class queue update, the       *a* + 2
buffer write edge *W*
cell registered by the transmit port         *W* + 1
bank 0 read                                  *W* + 2
transmit register loads beat 0               *W* + 3
beat 0 taken by the sink                     *W* + 4
===========================================  =====================================

The slot moves one register per edge. Each stop and each wrap station holds
two registers, and the path from a stage B to the next stage A is wire only.
The ring runs from stop 0 to stop 3, through the east wrap station to stop 4,
on to stop 7, and through the west wrap station back to stop 0. For a
receiving stop *d* stops downstream of the source (1 to 8, where 8 is the
source itself), with *w* wrap stations passed on the way,

   *W* = 3 + 2\ *d* + 2\ *w*.

A testbench measures *W* as the edge at which beat 0 is taken minus 4. Beat
*k* is read from its bank at *W* + 2 + *k*. The
idle latency is *W* minus the edge at which the last receive beat was taken.
The farthest receiver is the source stop itself (*d* = 8, *w* = 2), so a lone
cell has an idle latency of 23. When both ports of one stop finish a cell in
the same cycle, the port 0 cell is inserted first and reaches its farthest
receiver at *W* = 23, and the port 1 cell at *W* = 24.

The ring loop is measured with one cell from stop 0 whose fanout holds a port
of stop 0 and a port of stop 1. The loop is *W* at stop 0 minus *W* at stop
1, plus 2, and equals 20.

Reset
-----

The core reset synchronizer clears asynchronously while ``core_rst_n`` is low
or the raw PLL lock is low (in ``scan_mode``, ``core_rst_n`` alone). Its
clear closes ``rx<p>_ready``, ``mgmt_rx_ready``, ``tx<p>_valid`` and
``mgmt_tx_valid`` at once, even while no core clock runs. Count the edges of
``core_clk`` from the end of the clear, the first rising edge with both
inputs high being edge 1. A signal that changes at edge *n* is first sampled
in its new state at edge *n* + 1.

* The port gate opens at edge 6 (``RESET_RELEASE_EDGES``).
* The stops and the top's own logic leave reset together at edge 9
  (``RESET_RELEASE_EDGES`` + ``RESET_STAGES``), when their ``rst_n`` rises.
* Each stop then clears its 256 group entries, so ``rx<p>_ready`` rises no
  earlier than edge 265 and before ``mgmt_rx_ready``.
* ``mgmt_rx_ready`` rises at edge 330, that is ``INIT_CYCLES`` edges after
  the top's logic leaves reset plus one edge for its output register. A group
  write taken at the first edge at which ready is high is kept.
* ``tx<p>_valid`` and ``mgmt_tx_valid`` stay low until there is new traffic,
  because every buffer is empty after reset.
* The west wrap station injects the token into slot 0 in the first cycle
  after it leaves reset.

The end of a clear is asynchronous to ``core_clk``, so a testbench should
allow each of these edges to fall one cycle later.

No port accepts or offers a transfer while the logic behind it is in reset or
clearing its tables. A reset can cut a cell or a response short. A source must
start again with beat 0 once ``ready`` returns, because the stop treats the
next beat as the start of a cell, and a cut cell that is resumed is dropped as
malformed. A sink must discard a cell or response that was cut short.

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 18 24

   * - Event
     - Reset
     - Ports
     - Reopen
     - Lost
   * - ``core_rst_n`` low alone
     - Core domain. The PLL, the ``ref_clk`` domain and ``core_clk`` run on.
     - Closed at once.
     - Edges as listed above, counted from ``core_rst_n`` high.
     - Every cell in the ingress queues, the ring and the egress buffers,
       partial cells, pending requests and responses, register values,
       counters and group entries.
   * - ``ref_rst_n`` low alone
     - ``ref_clk`` domain. The PLL is held in reset, so the lock falls and the
       core domain resets too.
     - Open until the lock falls a few ``ref_clk`` cycles later, then closed
       at once.
     - Counted from the lock's rise.
     - As for ``core_rst_n``.
   * - PLL lock lost
     - Core domain. The core clock may stop. The ``ref_clk`` domain is not
       reset, but if the lock stays low for two reference samples, the PLL
       control restarts the PLL as after ``ref_rst_n``.
     - Closed at once.
     - Counted from the lock's rise.
     - As for ``core_rst_n``.
   * - Pulse shorter than one cycle
     - As a long pulse on the same input.
     - Closed from the pulse onwards.
     - Counted from the pulse's end.
     - As for ``core_rst_n``.

``ref_rst_n`` acts through a reset synchronizer of the reference domain, which
also clears asynchronously. After ``ref_rst_n`` rises, the PLL control holds
the PLL's reset for 16 more reference cycles, then releases it with a divider
of 9, and the PLL locks by itself. A short pulse on ``core_rst_n`` or on the
lock is a full reset, because every stop has seen ``rst_n`` low for three
cycles when the gate opens, and stays in reset until edge 9. A short pulse on
``ref_rst_n`` restarts the PLL sequence and so also resets the core. A lock
glitch shorter than one reference period resets only the core domain. The
settings written through the management port are lost in every case, and you
must write them again once ``mgmt_rx_ready`` has risen.

Meeting requests
----------------

Where two requests can meet on one address or resource, the outcome is as
below. Where the order is free, a testbench must accept either order.

========================================  =====================================================
Case                                      Outcome
========================================  =====================================================
both receive ports and the insert         Every accepted cell is queued. When both ports finish
register on the single-port cell queue    a cell in the same cycle, the port 0 cell is inserted
                                          first. Otherwise the order between ports is free
                                          within the latency anchors. The queue reads its next
                                          head cell from the memories in a cycle without a
                                          queue write, once the cell ahead of it has moved to
                                          the insert register. A lone queued cell still in the
                                          write register can follow at once. With a full queue
                                          and free slots, a stop inserts every second cycle.
configuration write against a lookup      A cell whose last beat is taken before the write
on the same group entry                   reaches the stop sees the old entry. A cell whose beat
                                          0 is taken after the write's response has been sent
                                          sees the new entry. In between, the order is free.
                                          Lookups have priority, and a configuration access
                                          takes only a cycle with no lookup.
links write queue                         Writes drain in order, one per cycle. A link read sees
                                          the newest write to its address, whether still queued
                                          or written. A cell is admitted only when the queue has
                                          room for all of its writes.
egress bank reads by both transmit ports  One read serves both ports when they start the same
                                          cell. Otherwise the bank is granted to one port at a
                                          time. The port that read in the previous cycle wins,
                                          and otherwise the priority alternates, so only a
                                          cell's first beat can be delayed, by a cycle.
configuration write against a counter     A counter reads 0 just after ``COUNTER_CLEAR``. Events
                                          in the cycle of the clear are not counted. Because a
                                          testbench cannot see that cycle, it should compare
                                          counters under traffic only by differences between
                                          reads.
configuration write against a threshold   The new value applies from the cycle after the write.
or weight in use                          Earlier hop choices are kept. A weight written during
                                          its class's turn applies from that class's next turn.
refusal and retry                         A refused fanout bit stays set, and the cell is offered
                                          again on the next lap. A port that refused a cell
                                          refuses every later cell until its refused cells have
                                          been admitted in the order in which they were first
                                          refused. Each bit left set on a pass counts once in
                                          ``REFUSED``.
two stops competing for a free slot       The first stop that the slot reaches takes it, unless
                                          the slot is reserved for another stop.
reservation against a free slot           A stop that would reserve a free slot fills it with
                                          its head cell instead, and no reservation is left. A
                                          slot that it fills with its response is marked. A slot
                                          reserved for a stop is never filled by another stop or
                                          by the west wrap station.
reserved slot returning to its owner      The reservation ends. A free slot is filled by the
                                          owner or released, and a busy slot goes on
                                          unreserved.
two tokens on the ring                    The west wrap station removes one within a lap, and
                                          ``TOKENS_REMOVED`` counts it. Which one is removed is
                                          free.
no token on the ring                      The watchdog injects one within ``TOKEN_TIMEOUT`` + 1
                                          laps, and ``TOKENS_INJECTED`` counts it.
responses of different targets            The order is free. Responses of one target keep
                                          request order.
configuration response against data at    The response is inserted first.
a stop
========================================  =====================================================
