Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete
cases through it. Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Rows R9 to R11 came from a second reading of the plan, and
row R12 from the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ALU v3 = v1 + v2 from the banks at depth 6, with a slot skipped unless a whole group fits at
       the slot. The first group is held to E12, so the next slot is skipped and 32 elements take
       47 cycles.
     - high
     - A group is requested when it fits after the elements the port takes before it lands. It is
       dropped and read again if the port stalled. ``COLLECTOR_DEPTH`` is the least depth that the
       cycle sweep shows at full rate.
     - depth sweep in the model check; bench run ``test=lone`` (32-cycle span for a lone ALU and a
       lone FMA) and ``test=workload``
   * - R2
     - FMA a and ALU a want one bank in one frame cycle after a skipped slot, and a crossbar that
       assumes no second collision drives two addresses into one port.
     - high
     - Every slot is arbitrated. The stream with fewer elements buffered wins and the other reads in
       the spare cycle. A chained reader keeps bypassed results in its collector while its pipe
       stalls.
     - lane cycle model with stalls; bench run ``test=random`` with pipe stalls
   * - R3
     - LOAD v1 with vl = 8, then a chained ALU reading v1 with vl = 256. Every lane waits for
       group 1 of the writer, which never comes.
     - high
     - The chain counts groups past the writer's element count as committed from the start, and
       the last partial group commits when the writer completes.
     - message and cycle models; bench run ``test=short_writer`` (writer lengths 0, 1, 3, 8, 33
       against a reader of 256)
   * - R4
     - ``rst_n`` falls just after an edge in mid-chain. Registered handshakes keep accepting a
       micro-op, a load beat and 96 pipe transfers while reset is low.
     - high
     - The core synchronizer's asynchronously asserted output forces every valid and ready at both
       levels to 0 at once. Release is synchronous and reaches every lane on one edge.
     - bench run ``test=reset`` (each reset alone at several phases, no handshake while low, an
       access in the first cycle after release), also on the netlists in gate simulation
   * - R5
     - Free-running macro clocks cost 2.6 mW a pin, about 7 mW a macro with the sign-off's
       2.0 mW, and the top grid drops 2.3% against a 2.0% share.
     - high
     - Each row of four macros gets its ``rclk`` and ``wclk`` through a clock gate enabled by the
       next cycle's access. The drop is split 2.2% top and 0.8% lane, and the top grid uses wide
       M8 and M9 straps fed over each bump.
     - sign-off power and ir at both levels on the sustained workload: lane 43.8 mW and 0.31% drop,
       top 1.87% drop with each lane at its own run's power
   * - R6
     - A trunk with taps 140 um apart puts pair 4 about 125 ps after pair 1 at SS, which breaks
       one lane budget and misses hold at FF.
     - medium
     - The trunk runs to a point beside the monitor and matched branches reach the four taps
       within 10 ps. The lane pipe budget includes the strip, the residual skew and a negative
       minimum.
     - flat timing across both levels at SS and FF in both modes, with no negative slack, and
       the tap report on extracted wires: 6.5 ps at SS and 6.3 ps at FF once the ECO stage has
       balanced the trunk's branches (13.4 ps at SS before)
   * - R7
     - M5 straps only over the macros leave the logic band's rails without a path to a supply pin.
     - medium
     - M5 straps across the whole lane, denser over the macro rows.
     - sign-off grid and ir at the lane level, both passed
   * - R8
     - The locked size was read as a limit above sign-off's factor of 1.5.
     - none
     - No change. It is the planned size that sign-off multiplies, and the project's own count is
       held to the estimates with ``COLLECTOR_DEPTH``.
     - cell count at the first synthesis of each level
   * - R9
     - A chained reader C of v2 starts while the FMA port's active writer A (of v1) has committed 3
       groups and the writer B of v2 is still queued. With one count per write stream, C reads old
       v2 from the bank. After C loses the bypass, a later one-group writer D restarts the count
       and C waits for ever.
     - high
     - Writers carry an instance number, the chain tag names the instance, and the lane resolves
       it to the active writer, the queued writer or a completed one. A queued writer has nothing
       committed and a completed writer has everything committed.
     - message model; bench run ``test=chain_queue``
   * - R10
     - Back-to-back LOADs of 232 elements with data every cycle bring 29 elements per lane in 29
       cycles but need 8 write slots, 32 cycles. The backlog grows by 3 per load and overflows a
       two-group write buffer, which has no way to stop the data.
     - high
     - Write buffers apply backpressure. Result ready falls when the buffer is full, and load data
       flows on credits returned to the load stage. Waiting for a write slot depends on no reader,
       so it cannot deadlock.
     - cycle model; bench run ``test=load_burst``
   * - R11
     - An FMA accepted at E0 and an independent ALU at E1 collide on the even bank at E8. The loser
       reads in the spare cycle, and at E12 the winner loses the odd bank to it, so the FMA takes
       34 cycles. A deeper collector does not help.
     - medium
     - Every bank read port is arbitrated in every cycle. The slot owner or a stream that lost a
       slot in this frame goes first, then the stream with fewer elements buffered (groups in
       flight count), and a bank that no owner wants serves any stream with room. The spare-cycle
       rule that was suggested first still gave 33 cycles in one frame phase at depth 8.
     - depth sweep with the pair in both orders and every phase; lane cycle model; bench runs
       ``test=lone`` and ``test=model_check`` (B4)
   * - R12
     - A core reset falls in the setup phase of a ``CTRL`` write and the core leaves reset on the
       first ``clk`` edge after the request is raised. The core sees the request low on its next
       edge, arms, and performs the write, while the APB side has seen the core reset and ends the
       access with ``pslverr``. The write takes effect although the access failed.
     - medium
     - The core side arms only once it has seen the request low on two edges in a row after its
       reset, so a request raised before the release is answered with an error and not performed.
       The outcome of a reset in the setup phase is given in the interface's reset table.
     - bench run ``test=reset`` (forty setup phase cuts)
