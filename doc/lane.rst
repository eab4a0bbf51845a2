Lane partition
==============

``vrf_lane`` holds one lane's 32 elements of every vector register and serves that lane's FMA,
ALU, store and load pipes. It is hardened once and placed eight times, so it has no lane index.
Everything a lane must know about its own position arrives in the lane micro-op (see
`Element counts`_).

The lane has six read streams and three write ports:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - stream
     - name
     - feeds
   * - 0, 1, 2
     - FMA a, FMA b, FMA c
     - ``fma_op_a``, ``fma_op_b``, ``fma_op_c``, under one ``fma_op_valid``
   * - 3, 4
     - ALU a, ALU b
     - ``alu_op_a``, ``alu_op_b``, under one ``alu_op_valid``
   * - 5
     - store
     - ``spine_st_data``
   * - write port 0
     - FMA result
     - from ``fma_res_data``
   * - write port 1
     - ALU result
     - from ``alu_res_data``
   * - write port 2
     - load
     - from ``spine_ld_data`` through the load queue

Streams of one operand port always work on the same instruction and present their elements
together. We call the three operand ports (FMA, ALU, store) and the three write ports the six
ports of the lane. They are also the six bits of ``spine_done``.

Banks
-----

Lane element ``j`` (0 to 31) belongs to group ``g = j / 4`` and sits in element column
``e = j mod 4``. Even groups are kept in the even bank and odd groups in the odd bank. Register
``r``, group ``g`` is bank word ``w = 4r + g / 2``, so a stream that reads in element order
alternates between the banks.

Each bank (``vrf_bank``) contains eight ``vrf_sram_128x64`` macros in four element columns and two
rows. Row ``h = w / 128`` holds words 0 to 127 or 128 to 255, and the macro address is
``w mod 128``. A read returns the whole group of both rows, and a register of the row bit, taken
one cycle after the address, selects the row. A write has one write enable per element column, so
a partial group writes only the columns that hold elements of the instruction. ``wmask_in`` is tied
to all ones.

Every bank has one read address register and one write address, data and enable register. The
macro pins are driven from these registers only.

Frame and slots
---------------

A two-bit frame counter counts every cycle. It is held at 0 while ``spine_rst_n`` is low and
counts from the first edge after release. Every lane leaves reset on the same edge, so all eight
frame counters agree. A slot is named by the frame count during the cycle in which the request is
decided. The bank register is loaded at the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - frame cycle
     - read slots (one on each bank)
     - write slot
   * - 0
     - FMA a, ALU a
     - FMA result
   * - 1
     - FMA b, ALU b
     - ALU result
   * - 2
     - FMA c, store
     - load
   * - 3
     - spare
     - spare

A stream reads the bank that holds its next group, so the two streams of a cycle normally use
different banks. Writes take one group per frame for each write port and never meet, because each
write port has its own cycle.

Arbitration
-----------

Each bank serves one read request in every cycle. Each stream has a count of elements buffered,
which is the collector's count plus every element of its groups in flight between request and
landing. Among the streams that want a bank, the first in this order reads:

#. a slot owner of the current frame cycle, or a stream that lost a slot in this frame, before
   any other stream,
#. fewer elements buffered,
#. the slot owner before a stream that lost a slot,
#. the lower start count (see `Read latency`_),
#. the lower stream number, so FMA before ALU and store.

A slot owner that wants a bank and does not read is marked as having lost a slot. The marks are
cleared at the end of frame cycle 3, also for a stream that has read since.

The read slots of the frame table are therefore a priority and not a reservation. When neither
owner of a cycle wants a bank, any other stream with room takes it, so a bank is never idle while a
stream could use it. The spare cycle 3 has no owner and is shared in the same order.

A stream that lost its slot goes ahead of the next owner only when it holds fewer elements. This
covers three instructions that start together. When FMA, ALU and STORE read one register one cycle
apart, ALU b loses a tie to FMA b, and without this rule it would wait behind the store's slot
while the store holds five elements, so its port would wait once.

The start count decides ties because two instructions taken one cycle apart meet with empty
collectors. With the tie going to the FMA, an ALU accepted one cycle before an FMA at frame phase 2
loses its first ALU b group to FMA b and presents at E13.

A stream makes at most one request per cycle, and a group lands two edges after its request, so a
stream has at most two groups in flight. The order is computed from registers only (lost marks,
buffered counts, start counts and the frame counter). The requests of the cycle pass only through
the final compare with the other requests on the same bank.

Rates under contention
----------------------

An FMA and an ALU taken one cycle apart, both starting on the even bank, keep one element per cycle
in both orders and every frame phase, also with a STORE of the same register behind them. Their
six streams need six groups in every frame, and the two banks offer eight reads. With slots kept
for their owners, the later instruction spanned 33 cycles in one frame phase, because the even bank
stayed idle in the cycle of FMA c and the store, which both wanted the odd bank.

Collector fill rule
-------------------

Each read stream has a collector (``vrf_collector``) of ``COLLECTOR_DEPTH`` elements (4 to 8,
default 8). A group read at address edge ``A`` lands in the collector at ``A+2``. A stream wants a
read in a cycle when all of these hold:

* it has an active instruction, reads from the bank (see `Chaining`_) and has elements left to
  request,
* the group is allowed for a chained source (see `Chaining`_),
* the group fits: ``buffered + k - min(2, c) <= COLLECTOR_DEPTH``, where ``k`` is the number of
  elements requested from the group, ``c`` the collector's count and ``min(2, c)`` the elements
  that the port can take at edges ``A`` and ``A+1``,
* none of its groups is being dropped in this cycle.

A group lands when ``c + k <= COLLECTOR_DEPTH`` in the cycle before the landing edge. An element
leaving on the landing edge is not counted. If the port stalled and the group does not fit, it is
dropped together with any later group of the stream still in flight, and the stream requests it
again from its first element at its next chance. Re-reading is safe because no register is written
while an earlier instruction still reads it (the scoreboard holds such a writer), and a chained
source only reads committed groups.

``k`` is the number of elements of the group that the stream still needs. It is less than 4 in the
last group of an instruction whose element count is not a multiple of 4, and in the first group
read after a chained source loses the bypass, where the elements before the missed one are not
requested. The collector takes only those ``k`` elements, so it holds exactly the elements that the
port will present, in order.

Read latency
------------

Edges are counted from the micro-op's acceptance at the top edge (E0). In the lane:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - register loaded
   * - E4
     - lane micro-op register of each port that the micro-op uses, with its resolved chain pointers
       and a start count of 7
   * - E5 to E8
     - bank read address register, in the stream's first slot or in an earlier free cycle
   * - address + 1
     - macro read access
   * - address + 2
     - collector
   * - E12
     - operand port register (``fma_op_*``, ``alu_op_*``) or store port register
       (``spine_st_*``)

The start count falls by one on every edge and the port register is not loaded before it reaches
0, so no instruction presents its first element before E12. Without contention the worst slot lands
the first group at E10, and every instruction in every lane presents its first element after
exactly E12. The spare edge is kept for one more stage if the layout needs it. An instruction that
waits in the queue (see `Stream queues`_) keeps counting, and a chained source may present later
when its writer is later.

The lane micro-op register is loaded straight from ``spine_uop_data`` into the port's active or
queued entry, so the decode and the chain pointer resolution are the only logic on that input.

Element counts
--------------

The lane cannot compute its own element count from ``vl``, because it has no lane index. The
spine sends each lane its count ``n(k)`` in the ``count`` field and ``ceil(vl / 8)`` in the
``beats`` field of the lane micro-op. ``beats`` is ``count`` or ``count + 1``. A LOAD or STORE has
``beats`` beats in every lane, and a lane whose ``count`` is one less than ``beats`` has no element
in the last beat. FMA and ALU use ``count`` only. A chained reader takes its writer's element count
``nw`` from the writer's own micro-op in the lane.

Stream queues
-------------

Each of the six ports holds an active and a queued instruction. A micro-op for a port with no
active instruction becomes active at E4. Otherwise it is queued and becomes active on the edge on
which the active one finishes. A third micro-op for a port is never sent, because the scoreboard
keeps at most two in flight on each port. The lane has no ready for micro-ops and would lose a
third.

The queued instruction of an operand port starts its bank reads only after the active instruction
has presented its last element. A write port takes results for its queued instruction only after
the active one is complete, so result ready is 0 from an instruction's last result until its last
group is committed. Both cost a few cycles between instructions on one port and keep every
counter and pointer belonging to one instruction.

An instruction with ``n(k) = 0`` and no beat retires on the edge after it becomes active. A LOAD
with ``n(k) = 0`` and one beat retires after it has taken and discarded its beat, and such a STORE
after it has sent its zero entry.

Chaining
--------

A source whose chain tag has ``chained`` set is resolved on arrival against the writer port's
active and queued instance numbers, after that edge's completions are applied:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - tag instance equals
     - chain pointer
   * - the writer port's active instance
     - active writer
   * - the writer port's queued instance
     - queued writer
   * - neither
     - complete, so the source reads the banks freely

When a write port's active instance completes, pointers to it become complete and pointers to its
queued instance become active. A source without the ``chained`` bit is complete from the start.

For its active instance each write port keeps the count of elements produced (results that have
left the result port register for the write buffer), the count of groups committed, and the
instance's element count ``nw``. A queued writer has nothing produced or committed, and a complete
writer has everything committed. A group counts as committed on the edge after its write address
register is loaded, which is the macro's write edge.

A chained source reads group ``g`` from the bank when its pointer is complete, or when it is active
and ``g`` is below the committed count or ``g >= ceil(nw / 4)``. With a queued pointer it reads
only groups with ``g >= ceil(nw / 4)``, where ``nw`` comes from the queued writer's micro-op.
Groups past the writer's last one count as committed from the start, so a reader longer than its
writer, or one in a lane where the writer has no element, never waits for elements that will not
come. A writer's last partial group is committed when its write port completes.

Bypass
------

Each write port has a result port register with the element and its index. The destination
register and the instance are those of the port's active instruction, because a port takes no
result for its queued instruction. A result leaves it for the write buffer on the next edge, so it is
visible to the bypass for one cycle.

When an operand port's instruction becomes active, each chained source starts in bypass mode if its
pointer is queued, or if it is active and the writer has produced nothing. Otherwise it starts in
bank mode. A source in bypass mode requests no bank reads. In every cycle it compares its register
and the index of its next element against the result port register of its writer port, which must
hold a valid result of the active instance. On a match:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - result goes to
   * - collector empty and the operand port register loads on this edge
     - the operand port register
   * - otherwise, collector holds fewer than ``COLLECTOR_DEPTH`` elements before this edge
     - the collector
   * - collector full
     - nowhere. The source loses the bypass and changes to bank mode.

The select among the three result port registers is set by the pointer's writer port, not by the
compare, so the bypass path is one compare, a two-level select and the port register. The six
operand port registers (FMA a, b and c, ALU a and b, and store) are loaded from the bypass or the
collector head in this one cycle.

A source on a queued writer takes nothing from the bypass, because the result port registers hold
the results of the active instances. It waits in bypass mode and starts taking results when its
pointer becomes active, so it chains at full rate once its writer starts.

A source in bypass mode also changes to bank mode when its next element index reaches the writer's
``nw`` (at once for a writer with ``nw = 0``), or when its pointer becomes complete. In bank mode it requests the group of its next
element with ``k`` counted from that element, so earlier elements of the group are not read again,
and it never returns to the bypass within that instruction.

The operand port register of an operand port loads when the start count is 0, the port register is
empty or transferring on this edge, the instruction has elements left to present and every source
of the port has its next element (collector or bypass). The store port register also needs a store
credit. A bypassed result is taken into the collector while the port is stalled, which keeps a
chained reader in step with its writer across short pipe stalls.

Write buffers
-------------

Each write port has a write buffer (``vrf_write_buffer``) of two groups, eight elements. Result
``j`` of an instruction goes to column ``j mod 4`` of group buffer ``(j / 4) mod 2``, and the
oldest group buffer returns to 0 when the instruction retires. A group is
ready when it has four elements, or when it holds the instruction's last element. In the write
port's slot the oldest ready group is written to the bank of its group's parity, with the write
enables of the columns it holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - rule
   * - ``fma_res_ready``, ``alu_res_ready``
     - 1 when the port has an active instruction with results still to come and the elements in
       the buffer and in the result port register, less four if a group is written in this cycle,
       are fewer than eight. It depends on no valid.
   * - load queue
     - ``vrf_pkg::LD_CREDITS`` entries. An entry is pushed for every ``spine_ld_valid`` and popped by the
       active LOAD when its write buffer has room, or at once for the beat that it discards.
       ``spine_ld_credit`` pulses once for every pop, from a register loaded on the pop edge.
   * - load beats
     - beat ``b`` of a LOAD is kept as element ``b`` when ``b < n(k)`` and discarded otherwise

A writer waits only for its own write slot, never for a reader, so chained pipes cannot deadlock.

Store entries
-------------

A STORE sends ``beats`` entries on ``spine_st_valid`` and ``spine_st_data``, one cycle each. The
first ``n(k)`` carry elements 0 to ``n(k) - 1``, and a last entry beyond them carries 0. The
lane starts with ``ST_CREDITS`` (8) credits, spends one on every entry and gets one back on every
``spine_st_credit`` pulse.

Completion
----------

A port retires its active instruction on the edge after the one that finishes it, which is the edge
that completes its last operand transfer, loads its last store entry or commits its last group, and
the ``spine_done`` bit is 1 in the cycle after the retiring edge. The port's queued instruction becomes
active on the same edge, and chain pointers to a retiring writer move on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``spine_done`` bit
     - finished when
   * - 0 FMA operands, 1 ALU operands
     - all ``n(k)`` operand transfers have completed
   * - 2 store
     - all ``beats`` entries have been loaded into the store port register
   * - 3 FMA result, 4 ALU result
     - all ``n(k)`` results have been taken and every group is committed
   * - 5 load
     - all ``beats`` beats have been taken and every group is committed

An instruction with no work in the lane pulses two cycles after it becomes active. Every
instruction pulses its bit exactly once.

Reset
-----

While ``spine_rst_n`` is low, ``fma_op_valid``, ``alu_op_valid``, ``fma_res_ready``,
``alu_res_ready``, ``spine_st_valid``, ``spine_ld_credit`` and every bit of ``spine_done`` are 0 at
once, without a clock edge, because the lane ANDs each of them with ``spine_rst_n``. The state takes
its synchronous reset on the next edge and stays reset while the signal is low: every queue entry,
collector, write buffer, load queue and count is emptied, store credits return to 8 and the frame counter
to 0. ``spine_uop_valid``, ``spine_ld_valid`` and ``spine_st_credit`` are ignored while it is low.
Register contents in the banks are kept, and are undefined in any word whose write was cut by the
reset. Data registers (collector entries, operand port data, write data and addresses) have no
reset, because no control decision reads them before they are loaded. After release the lane takes a micro-op or a load entry in the first cycle, and the frame counter
counts from the first edge.

The constraints cut the paths from ``spine_rst_n`` to the outputs, at the lane and through the lane
at the top. Within one clock that is safe only because every register behind a gated output
already holds 0 on the edge that releases the reset. An assertion in ``vrf_lane`` checks this in
every simulation: after each edge with ``spine_rst_n`` low, the operand and store valids, the
result readies, the ``spine_done`` bits and the load credit are 0 before their AND with
``spine_rst_n``.

Macro clocks
------------

Each row of four macros in each bank gets ``rclk`` from one ``vrf_clock_gate`` and ``wclk`` from
another, eight clock gates in the lane. The enable of a row's read gate is a register loaded with
the bank read address register, set when that address selects the row, so the gate passes exactly
the macro read edge that follows. The write gates work the same way from the write registers. The
test enable of every gate is ``scan_en``. A macro is clocked only when it is accessed, which keeps
its clock power at about 1.5 mW at full load.

During scan shift every gate passes every edge and the enable registers hold scan data. Each macro
read and write enable is therefore ANDed with ``~scan_en`` in ``vrf_bank``, so shifting neither
changes the register file nor reads and writes one word on one edge.

Read and write of one word
--------------------------

A macro word is never read on its write edge. The cases are:

* A register with an active reader from an earlier instruction is never written, because the
  scoreboard holds the writer.
* A chained reader reads group ``g`` only after it is committed. The commit is counted on the write
  edge, the next request sees it a cycle later and its macro read is two edges after the write.
* An instruction that reads and writes one register (``vd = va``) writes group ``g`` only after all
  of its elements have been presented and returned by the pipe. All reads of group ``g``, a re-read
  after a drop included, happen before it is presented.
* Groups past a writer's element count are never written by it.
* Each bank has one read port and serves one request per cycle, so one word is never read twice
  on one edge.
* During scan shift the macro enables are held low.

The macro model returns X and reports an error if this is broken, so every simulation checks it.

Parameters and ports
--------------------

``COLLECTOR_DEPTH`` sets every collector's depth (4 to 8, default
``vrf_pkg::COLLECTOR_DEPTH_DEFAULT``). A depth below 8 can skip a slot after the first group, which
is held to E12, and then costs cycles. The ports are listed in :doc:`interface`. ``scan_out`` is 0
in the RTL, because the chains are inserted after the floorplan.
