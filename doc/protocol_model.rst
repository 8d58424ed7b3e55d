Protocol models
===============

The ring's slot protocol is checked with two Murphi models, which Rumur turns
into C verifiers. ``model/ring_messages.m`` holds the whole ring at the level of
slots and messages. ``model/ring_hop.m`` holds one stop's hop pipeline cycle by
cycle, with the rest of the ring replaced by a nondeterministic environment.
Both are scaled down to the smallest size at which requests collide, and each
is run in several configurations, each of which covers one part of the
protocol and finishes within five minutes on four threads.

The rules that the models follow are those of the architecture (sections Ring
operation and Slot format), the ring rules and configuration path of the
specification, and the design review (DR2, DR3, DR4 and DR11). Where those
documents leave a choice open, the model had to make one. Each such choice is
listed under `Decisions`_ and must be stated by the specification.

Message model
-------------

The ring has four slots that pass four stations in a fixed order: the west wrap
station, stop 0, stop 1 and stop 2. One rule moves the whole ring by one place,
and in that step every station handles the slot in front of it, so stage A, the
decision and stage B of a stop are one atomic step. The ``slot_id`` travels with
the slot.

.. list-table:: Message model contents
   :header-rows: 1

   * - Part
     - Contents
   * - Slot
     - ``busy``, ``kind``, ``fanout`` (4 ports), payload (the cell's identity),
       configuration target, ``reserved``, ``owner``, ``token``, ``slot_id``,
       ``congested`` (4 ports)
   * - Ports
     - egress port 0 on stop 0, ports 1 and 2 on stop 1, port 3 on stop 2, one
       ingress port on each stop, one class
   * - Stop
     - ingress FIFO whose head is the insert register, egress buffer of one cell
       with a send flag for each local port, one refused-slot list for each
       port, reservation held and reservation pending, configuration state
       (idle, executing, response ready)
   * - West wrap station
     - response removal, request insertion, token watchdog with
       ``TOKEN_TIMEOUT`` of one lap, duplicate token removal, both
       ``TOKEN_TEST`` bits
   * - Environment
     - line cell arrival at any stop with any non-empty fanout, transmission of
       any buffered copy, a request for any stop, its execution, the response
       leaving on ``mgmt_tx``, token removal and second-token requests

Every station checks the slot before it acts. A busy data slot with an empty
fanout, a slot of kind 3, a configuration slot with a fanout, a slot reserved
for a stop that holds no reservation, a second request for a stop that has one
outstanding and a request that comes back to the west wrap station are errors.
Free slots carry no defined kind, fanout, payload or target (they are
undefined in the model), which keeps idle fields out of the state.

The model leaves out the second ingress port of each stop, the four classes
(order across classes is free), the egress class queues and their weighted
round robin (a copy counts as delivered when it is admitted into the buffer),
the group table, the counters, the injector's eight-entry response queue (one
request is outstanding at a time) and requests for the top, which the injector
answers without the ring. Congestion is on only in one run, with the bits set
when the single buffer cell is held (``FREE_THRESHOLD`` 0, ``PORT_THRESHOLD`` 1).

Hop model
---------

The ring has ``LAP`` positions: stage A, stage B and ``LAP - 2`` positions that
stand for the rest of the ring. One rule is one core clock edge. It runs the
decision on the slot in stage A and loads the result into stage B, moves the
slot that leaves stage B into the rest of the ring and moves the slot at the
last position into stage A. The decision takes the architecture's steps in this order: slot checks,
reservation request at the token, receive against the refused-slot lists and
the registered admit status, free, removal of a request for this stop, insert
(a response ahead of data), end of the stop's own reservation, marking of a
pending reservation, and the stop's congestion bits written into stage B.

.. list-table:: Hop model registers and tables
   :header-rows: 1

   * - Item
     - Behaviour in the model
   * - Refused-slot lists
     - one FIFO of slot ids for each local port, ``LAP`` entries
   * - Egress free count
     - decremented at the edge that loads the egress write register (the RTL
       counts a cell at its buffer write, one edge later), released by the
       transmit side at most once per edge
   * - Egress write register
     - holds an admitted cell for one edge, then the bank write
   * - Links write queue
     - gains the cell's writes at the bank write edge (its own entry and one
       tail link for each admitted port), drains one write per edge
   * - Admit status
     - registered, from the counts after the edge: a free cell and room for
       three writes beyond the queue level and the write register's writes
   * - Local congestion
     - registered, set when the free count is at or below ``FREE_THRESHOLD``
       or the queue level is at or above ``LINKS_CONGESTION_LEVEL``
   * - Insert register
     - loaded by the ingress between edges whenever it is empty, which is
       the bypass load at the edge of ``ins_taken``
   * - Reservation
     - held and pending flags, the token in one slot
   * - Response register
     - filled some edges after the request is taken, emptied when inserted

The environment acts at most once on each slot in each lap, just before the slot
enters stage A. Another stop can fill a free slot that is not reserved for this
stop with a cell for port 0, port 1 or both, with or without ports of other
stops, and only when the slot's congested bits for those ports are clear. It can
also fill it with a cell for other stops only, take the other stops' copies,
reserve the slot for another stop, insert a request for this stop or for
another stop (free and unreserved slots only, one request outstanding for each
target), take the other stop's request and remove a response. Foreign cells and
other stops' reservations are dropped from the model when a slot leaves stage B,
because the environment can recreate either before the slot returns.

Order is checked with two marked cells for each port. The environment marks
one cell for a port as the first and a later one as the second, and the model
reports an error when the second is admitted while the first is not. Because
the decision never looks at the payload, any reordering of two cells shows up
as one such pair.

The hop model leaves out the ``PORT_THRESHOLD`` term of the congested bits (it
can only set a bit earlier, never later), the class queues and the transmit
timing (the transmit side may free a cell on any edge), the order of the stop's
own cells (the message model checks it) and token loss (the message model
checks the watchdog). The lap is 3 cycles instead of 20, and 4 in the sizing
runs of `Findings`_.

Properties
----------

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - Message model
     - Hop model
   * - Each copy delivered exactly once and never outside the fanout
     - assertion at admission against the cell's remaining fanout
     - not checked
   * - A cell in flight is in exactly one slot, with the remaining fanout
     - invariant
     - not checked
   * - A slot reserved for one stop is never filled by another
     - invariant: a stop holds a reservation exactly when one slot is
       reserved for it
     - the same invariant for this stop, and the environment never fills its
       reserved slot
   * - A request is freed only at its target, a response only at the west wrap
     - invariants on the request and response in flight, error when a request
       returns to the west wrap
     - invariant: a request for another stop is never lost
   * - Delivered payload is the inserted one
     - the admitted slot's payload is the cell whose fanout and order
       position are checked
     - not checked
   * - Order for one ingress port, egress port and class
     - FIFO of expected cells for each source and port, checked at admission
     - marked pair for each port, cells from other stops
   * - A refused-slot list names only slots that still carry a cell for the port
     - invariant
     - invariant
   * - Progress
     - Rumur liveness
     - Rumur liveness, except in ``hop_foreign``
   * - The links write queue never overflows
     - not modelled
     - assertion
   * - No admission without a free buffer cell
     - not modelled
     - assertion
   * - No refusal with thresholds set for one lap
     - not modelled
     - assertion in ``hop_headroom``

Progress is Rumur's liveness property, which holds when from every reachable
state a state that satisfies it can be reached. In the message model that state
has every cell delivered and no configuration request in flight, and a second
property asks for exactly one token in the ring. In the hop model no slot
carries a cell for the stop. This excludes deadlock and livelock traps, but it
is weaker than eventual delivery under fair scheduling, so a stop that is
starved by an unfair schedule is not reported.

Running the models
------------------

You run every configuration with ``make model`` from the repository root. It
copies each model into ``build/model/``, sets the run's constants there, runs
``rumur`` and ``cc -O2 -mcx16``, runs the verifier under a time limit, prints
some of the progress lines and a one-line verdict for each run, and fails when any
run reports an error or does not finish.

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``MODEL_RUNS``
     - all eight runs
     - runs to do
   * - ``MODEL_THREADS``
     - 4
     - verifier threads, fixed when the C is generated
   * - ``MODEL_TIMEOUT``
     - 300
     - seconds before a run is stopped and counted as failed
   * - ``MESSAGES_FAULT``
     - 0
     - planted fault in the message model
   * - ``HOP_FAULT``
     - 0
     - planted fault in the hop model
   * - ``HEADROOM_LAP``, ``HEADROOM_FREE_THRESHOLD``, ``HEADROOM_BUFFER_CELLS``,
       ``HEADROOM_LINKS_QUEUE``, ``HEADROOM_LINKS_CONGESTION_LEVEL``,
       ``HEADROOM_LINKS_MODEL``
     - 3, 4, 6, 16, 4, true
     - sizes of the ``hop_headroom`` run

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Model
     - Settings
   * - ``messages_data``
     - message
     - two cells, sources at stops 0 and 1, reservation at two queued cells,
       no congestion, no configuration, no token tests
   * - ``messages_congestion``
     - message
     - one cell, every stop a source, congestion on, reservation at one
       queued cell
   * - ``messages_config``
     - message
     - one cell, every stop a source, configuration requests, reservation at
       one queued cell
   * - ``messages_token``
     - message
     - one cell, every stop a source, token removal and second token,
       reservation at one queued cell
   * - ``hop_order``
     - hop
     - lap 3, one buffer cell, ``FREE_THRESHOLD`` 0 so that refusals are
       frequent, marked pairs, no foreign traffic, no other stops'
       reservations, no configuration
   * - ``hop_config``
     - hop
     - lap 3, one buffer cell, configuration traffic and other stops'
       reservations
   * - ``hop_foreign``
     - hop
     - lap 3, one buffer cell, foreign traffic and other stops'
       reservations, no liveness
   * - ``hop_headroom``
     - hop
     - lap 3, six buffer cells, ``FREE_THRESHOLD`` 4, links queue of 16 with
       congestion at 4, no refusal allowed

Results
-------

The figures below come from one run of ``make -f model/model.mk model`` with
the default variables on a 15-core machine, four verifier threads for each run.
``make model`` from the top-level Makefile runs the same target. The whole run
took 12 minutes 50 seconds. Times include Rumur's liveness proof, which runs on
one thread after the search.

.. list-table:: make model, default settings
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``messages_data``
     - 1,945,858
     - 6,317,122
     - 174
     - pass
   * - ``messages_congestion``
     - 1,151,070
     - 3,418,707
     - 75
     - pass
   * - ``messages_config``
     - 626,296
     - 2,256,470
     - 35
     - pass
   * - ``messages_token``
     - 770,232
     - 3,172,900
     - 41
     - pass
   * - ``hop_order``
     - 2,812,614
     - 7,936,798
     - 213
     - pass
   * - ``hop_config``
     - 1,952,937
     - 6,280,139
     - 83
     - pass
   * - ``hop_foreign``
     - 5,248,836
     - 21,543,623
     - 69
     - pass
   * - ``hop_headroom``
     - 160,560
     - 564,728
     - 7
     - pass

Larger sizes were tried and cut. In trial runs of four to ten minutes on one to
four threads, the message model did not finish with three cells, nor with two
cells and congestion or configuration traffic, and the hop model did not finish
with the marked pairs, foreign traffic and other stops' reservations in one
run.

Decisions
---------

Each of these is a rule that the specification must state, because the models
had to pick one and the checks above hold for that choice.

#. The stop that clears the last fanout bit of a data slot frees the slot in the
   same decision. A busy data slot with an empty fanout never leaves a stop, and
   a stop that receives one treats it as an error.
#. A free slot's kind, fanout and payload are don't care. Its ``reserved``,
   ``owner``, ``token``, ``slot_id`` and ``congested`` fields stay valid.
#. The reservation conditions at the token (ingress level, no reservation held,
   head cell not held by congestion) use the stop's state before the decision
   on that slot.
#. A pending reservation marks the first slot leaving the stop that is not
   reserved for another stop. Only a data cell inserted into that slot satisfies
   it. A slot that the stop fills with its response is marked.
#. A reservation ends when its slot returns to the owner, free or busy, and the
   owner clears ``reserved`` in both cases. After a busy return the owner may
   reserve again at the next pass of the token.
#. The west wrap station counts slot passes since the last token it kept. A
   token seen less than one lap after the last kept token is removed and does
   not restart the count. When the count reaches ``TOKEN_TIMEOUT`` laps, the
   watchdog injects a token into the slot passing at that moment, which is the
   slot in which the missing token would have been. After reset the count
   starts one pass short of that limit, so the first pass of slot 0 injects
   the token.
#. The injector issues the next request for a stop only after the stop's
   previous response has been removed at the west wrap station. A stop treats
   a second request while one is outstanding as an error.
#. A refused slot leaves a port's list only when it is admitted at the head of
   that list. Every entry names a slot that still carries a cell for the port,
   so a list never holds more entries than there are slots (20).
#. The admit status that the egress gives the hop is registered from the counts
   after the edge: free cells after that cycle's admission and release, and the
   links write queue level after that edge's drain and enqueue plus the writes
   still held in the egress write register, with room for three more writes. A
   status computed from the counts before the edge admits a cell without a free
   buffer cell (counterexample C3).
#. The local congestion bits are registered from the previous cycle's counts.
   The free-cell threshold below includes that cycle.
#. The links writes of an admitted cell enter the links write queue at its bank
   write edge. The model counts one tail link for every admitted port, which is
   the case whenever the port's queue is not empty.
#. ``FREE_THRESHOLD`` must be at least the lap plus one for no refusal to
   occur. The RTL counts a cell one edge later, so it needs the lap plus two,
   22 cells, and the reset value of 24 leaves two cells of margin.
#. The congested bits of both ports of a stop are also set while its links
   write queue level is at or above a congestion level, and the queue holds at
   least twice the lap plus six entries above that level, 46 for the full ring.
   This is a change to the architecture, explained under `Findings`_.

Findings
--------

No run of the protocol as decided reports an error. The own-port congestion
rule is confirmed, and two points of the architecture need changes, each with a
testbench case in `Counterexamples`_.

The congestion view for the stop's own ports must be its local state. With the
arriving header's bits for its own ports, a stop that sends to its own port
sees its own bit one lap late, and its cells reach its buffer one lap after
that. The ``hop_headroom`` run then needs ``FREE_THRESHOLD`` at twice the lap
plus one, against the lap plus one with the local view. For the full ring's lap
of 20 the RTL needs 42 cells against 22 (decision 12), and the reset value of
24 is enough only with the local view. The message model allows refusals, so
the difference shows only in the hop model.

.. list-table:: Smallest passing FREE_THRESHOLD, links queue not modelled for the header view
   :header-rows: 1

   * - Lap
     - Local view
     - Header view for own ports
   * - 3
     - 4 (3 fails)
     - 7 (5 and 6 fail)
   * - 4
     - 5 (4 fails)
     - not run

The links write queue, sized for one lap of arrivals and counted only in
admission, lets refusals through with correctly set thresholds. An arrival for
both ports of a stop needs three writes and one for a single port needs two,
while the queue drains one write per cycle, so it grows by one or two entries
for every arriving cell. Free-cell congestion limits a burst only to the free
space above ``FREE_THRESHOLD`` (about 104 cells at reset) plus one lap. The
queue therefore fills before the buffer, and admission refuses for lack of
queue room. With the queue level added to the congested bits (decision 13) the
run passes.

.. list-table:: Links write queue margin (queue size minus congestion level)
   :header-rows: 1

   * - Lap
     - Smallest passing margin
     - Failing margin
   * - 3
     - 12 (queue 16, level 4)
     - 11
   * - 4
     - 14 (queue 20, level 6)
     - 13

The margin is twice the lap plus six, so the full ring needs 46 entries above
the congestion level. The model charges three writes to an arrival for both
ports. The RTL as built needs at most two, because a queue's end is known from
its tail register, and its own derivation gives 27 entries above a level of 8
(Multicast Cell Ring Specification, section Links write queue). The hop model
was not run again with two writes.

The registered admit status must include the admission in flight (decision 9).
With back-to-back slots for a stop that has one free buffer cell, a status
computed one cycle earlier admits both cells.

Counterexamples
---------------

Each counterexample becomes a directed testbench run. Port p is port p mod 2 of
stop p div 2.

**C1. Own port congested one lap late.** Use stop 3 with the reset thresholds
(``FREE_THRESHOLD`` 24, ``PORT_THRESHOLD`` 9) and hold ``tx6_ready`` and
``tx7_ready`` low. Send back-to-back cells for a group whose fanout is port 6
from stop 3's own ``rx0`` and ``rx1`` and from ``rx0`` of stop 2. In the model's
trace (lap 3, threshold 4) the stop inserts cells for its own ports, other stops
fill slots for its port 0 until the free count reaches the threshold, and the
stop inserts one more own cell because the returning header still shows its bit
clear. That cell is refused when it comes round. The run passes when
``REFUSED`` of stop 3 stays 0, stop 3 stops inserting as soon as
``EGRESS_FREE`` reaches 24 and stop 2 within one lap, and every cell leaves
``tx6`` in order after ready is raised.

**C2. Links write queue fills before the buffer.** Keep ``tx6_ready`` and
``tx7_ready`` high. Send back-to-back cells for a group whose fanout is ports 6
and 7 from both receive ports of every other stop, with the reset thresholds.
Every arriving cell adds three link writes, so the queue gains two entries per
cell. In the model's trace (lap 3, queue 16, no queue term) the transmit side
keeps the free count up while the queue climbs to 11 entries, which leaves no
room for three more writes, and the next cell is refused with two buffer cells
still free. The run passes when ``REFUSED`` of stop 3 stays 0 and the
congested bits of ports 6 and 7 rise before the queue is full.

**C3. Admission with the last free cell.** Set ``FREE_THRESHOLD`` of stop 1 to
0 and ``PORT_THRESHOLD`` to 255, hold ``tx2_ready`` and ``tx3_ready`` low, and
fill stop 1's buffer to one free cell from stop 0. Then send two cells for port
2 from stop 0's two receive ports so that they arrive in consecutive slots. The
first is admitted and the second refused, ``EGRESS_FREE`` never wraps, and
after ready is raised the refused cell is admitted on a later lap and leaves in
order.

**C4. Order across refusals.** This is the planted order fault's trace. Set
stop 1 as in C3, fill its buffer to one free cell and hold ``tx2_ready`` low.
Send three cells for port 2 back to back from stop 0's ``rx0``. The first takes
the last free cell and the second is refused. Ready is then raised, so that a
cell leaves, and the third cell arrives before the second comes round again.
The run passes when the cells leave ``tx2`` in the order sent and ``REFUSED``
of stop 1 is not 0.

**C5. Configuration request passing other stops.** This is the planted fault
of DR3. A request for stop 1 enters at the west wrap station while stop 0 has a
cell waiting. Stop 0 frees the request's slot by the zero-fanout rule and fills
it with the cell, and the request is lost. The design review's test (reads and
writes to every stop under full data traffic, each answered exactly once)
covers it.

Planted faults
--------------

Every check must be seen to fail. Each planted fault below makes ``make model``
fail with the error shown, for example
``make model MODEL_RUNS=hop_headroom HOP_FAULT=1``.

.. list-table:: Planted faults
   :header-rows: 1

   * - Setting
     - Run
     - Fault
     - Reported error
     - States
   * - ``MESSAGES_FAULT=1``
     - ``messages_config``
     - a request is freed by the zero-fanout rule at any stop (DR3)
     - invariant "a configuration request in flight is carried by exactly one
       slot" failed
     - 257
   * - ``MESSAGES_FAULT=2``
     - ``messages_data``
     - the refused-slot lists are ignored
     - assertion "cell delivered out of order"
     - 110,198
   * - ``HOP_FAULT=1``
     - ``hop_headroom``
     - own ports' congestion read from the arriving header
     - "refusal with the thresholds set for one lap"
     - 269,544
   * - ``HOP_FAULT=2``
     - ``hop_config``
     - admit status from the counts before the edge
     - assertion "admission without a free buffer cell"
     - 570
   * - ``HOP_FAULT=3``
     - ``hop_config``
     - a request for another stop is freed by the zero-fanout rule
     - invariant "a configuration request for another stop is never lost"
       failed
     - 157
   * - ``HEADROOM_LINKS_CONGESTION_LEVEL=17``
     - ``hop_headroom``
     - links write queue counted only in admission, as first planned
     - "refusal with the thresholds set for one lap"
     - 222,268

Each of these runs failed and printed its trace in ``build/model/``. The state
counts at the error vary from run to run, because the verifier searches on four
threads. ``HOP_FAULT=2`` passes in ``hop_headroom``, because its free-cell
threshold keeps a free cell in reserve, so you plant it in ``hop_config``.

What is not checked
-------------------

The models are scaled: three stops and four slots at the message level, and one
stop with a lap of 3 (or 4) cycles at the hop level, against eight stops and 20
slots. The threshold rules for the full ring are extrapolated from laps 3 and 4.
The message model carries at most two cells in flight, and only one in the
runs with congestion, configuration and token tests, because larger sizes
passed five minutes. No run combines data collisions with configuration traffic
or token loss. With one cell in flight the token's slot is always free when the
stop has a cell, so the stop fills it and never reserves. Reservations are
therefore exercised only in ``messages_data``, ``messages_config`` and the hop
runs.

Progress is the weaker liveness property described under `Properties`_.
``hop_foreign`` runs without it, because with it the run was stopped at the
limit. The search took 77 seconds, and 2.07 million of the 5.2 million liveness
constraints were still open after 320 seconds. The ``PORT_THRESHOLD`` term, the classes and
their weights, the group table, the counters, the injector's queue with a
stalled ``mgmt_tx`` (DR4) and the stop control's response latency are not
modelled.
