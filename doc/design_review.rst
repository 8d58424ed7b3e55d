Design Review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row is a
fault shown by a failing case, with its fix and the testbench run or flow run
that covers it. Rows S1 to S4 come from a second reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Both ports finish a cell together on an idle ring. The second cell
       reaches the buffer at edge 27, and even a lone cell at 25.
     - Serious
     - The insert register loads from the assembly registers when the queue
       is empty (edges 23 and 25).
     - ``+test=latency``
   * - DR2
     - A multicast arrival for two non-empty port queues needs three writes to
       the single-write-port links memory in one cycle.
     - Serious
     - At most two link writes per arrival, through a links write queue of
       35 entries that drains one write per cycle, is counted in admission
       and the congested bits, and is read through by the dequeue side.
     - ``+test=links``
   * - DR3
     - A configuration cell has zero fanout, so the first stop frees it and
       data overwrites it.
     - Serious
     - Receive and the zero-fanout rule apply to data slots only. A request
       is freed at its target, a response at the west wrap station.
     - ``+test=config``
   * - DR4
     - ``mgmt_tx_ready`` held low during reads drops responses or lets them
       pin ring slots.
     - Serious
     - A response entry is reserved before issue, one request is outstanding
       per stop, and ``mgmt_rx_ready`` falls when no entry is free.
     - ``+test=mgmt_stall``
   * - DR5
     - A registered ``tx_ready`` sends a 7-beat cell or repeats a beat.
     - Serious
     - ``tx_ready`` drives the output register's load enable. Registered
       ``rx_ready`` has a two-beat skid buffer.
     - ``+test=stalls``
   * - DR6
     - ``ref_rst_n`` stops the core clock with ``rx_ready`` high, and beats
       are taken before the reset reaches the ports.
     - Serious
     - The core reset synchronizer clears asynchronously on ``core_rst_n`` or
       a low lock, and gates the ports' ``ready`` and ``valid``.
     - ``+test=resets``
   * - DR7
     - Top registers balanced to the stop pins give 280 ps of skew and fail
       hold by 64 ps on 1,120 bits.
     - Serious
     - Top registers are balanced to the pin arrival plus the stop's mean
       latency. Skew is budgeted flop to flop at 80 ps.
     - flat clock script on the routed top
   * - DR8
     - Macro pins lie on one vertical edge, and a single row of twelve macros
       leaves 34 um for all pin channels.
     - Serious
     - Macros paired pin to pin (R0, MY), escapes on M5 and M6, ``wmask_in``
       tied, room for hold buffers.
     - placed ``ring_stop`` congestion map, floorplan macro orientation check
   * - DR9
     - The hop decision takes 891 ps in RVT plus 70 ps of wire, against
       789 ps at SS.
     - Serious
     - Stages A and B side by side at the centre, parallel match terms, LVT
       and SLVT in the cone.
     - placed ``ring_stop`` timing run at SS
   * - DR10
     - Both ports start different cells and need the same bank. A cell could
       be read in the cycle of its own write.
     - Minor
     - Bank reads arbitrated (one read serves both for one cell), three-beat
       output buffers, a cell visible only after its bank write.
     - ``+test=banks``
   * - DR11
     - A stalled ``tx6`` congests stop 3 as a whole and blocks port 7
       traffic at stop 0.
     - Minor
     - Each port's bit also follows its own backlog. A stop whose head cell
       is held does not reserve.
     - ``+test=port_stall``
   * - DR12
     - The outline was sized from 5,900 um2 of macros without tap cells.
     - Minor
     - 5,991 um2 from the LEFs, an outline of about 186 x 93 um, final from
       the trial placement.
     - placed ``ring_stop`` utilization check
   * - DR13
     - The latency margin was stated as one cycle but was zero.
     - Minor
     - Every edge derived. No stage may be added on the path.
     - ``+test=latency``
   * - S1
     - No core clock leaves the block, so the line and management ports have
       no clock of known phase.
     - Serious
     - Output ``core_clk_out`` from the tree at the port registers' latency.
       Ports are timed against it.
     - ``ring_top`` port timing
   * - S2
     - A configuration write soon after reset is erased by the group table's
       clearing sweep.
     - Serious
     - ``mgmt_rx_ready`` stays low for ``INIT_CYCLES`` = 320 after reset,
       covering reset distribution and the 256-cycle sweep.
     - ``+test=malformed`` (group write as soon as ready rises)
   * - S3
     - A stop sending to its own port needs two laps of backpressure
       headroom, not one.
     - Serious
     - The stop uses its local state for its own two bits when it inserts or
       reserves.
     - ``+test=port_stall``, hop model
   * - S4
     - A reset or lock pulse shorter than a cycle reopens the ports before
       the stops have been reset.
     - Serious
     - The synchronizer releases ``RESET_STAGES`` + 3 edges after its clear
       ends, with ``RESET_STAGES`` = 3.
     - ``+test=resets`` (short pulse)

The tests ``+test=refusals``, ``+test=token`` and ``+test=workload`` cover the
order rule, the token watchdog and the throughput target, which no row above
needed. The hop model is described in the Protocol Models document.
