Spine
=====

The spine is the top level's own logic. It takes micro-ops from the link, checks them against the
instructions in flight, and sends each one down the spine so that all eight lanes load it on the
same edge. It also stages the load and store data between the top edge and the pairs, runs the
credits for both, holds the APB registers, and synchronizes both resets.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - module
     - instance in ``sempach_vrf``
     - contents
   * - ``vrf_link``
     - ``u_link``
     - link register and two-entry skid buffer
   * - ``vrf_scoreboard``
     - ``u_scoreboard``
     - hazards, chaining, instance numbers, completion counting, issue register
   * - ``vrf_broadcast``
     - ``u_broadcast``
     - two micro-op stages per pair, two completion stages back
   * - ``vrf_load_stage``
     - ``u_load_stage``
     - load input register, two stages per pair, load credits
   * - ``vrf_store_stage``
     - ``u_store_stage``
     - pair stage, store buffers with head registers, output and skid registers, store credits
   * - ``vrf_core_regs``
     - ``u_core_regs``
     - ``CTRL``, ``ERROR`` and the event counters, in the ``clk`` domain
   * - ``vrf_apb_regs``
     - ``u_apb_regs``
     - APB slave, ``ID`` and ``STATUS``, in the ``pclk`` domain
   * - ``vrf_reset_sync``
     - ``u_core_reset_sync``, ``u_apb_reset_sync``
     - reset synchronizers
   * - ``vrf_sync``
     - inside the register modules
     - two-stage synchronizer for one bit
   * - ``vrf_lane``
     - ``u_lane_0`` to ``u_lane_7``
     - the lane partition. Lanes ``2p`` and ``2p+1`` form pair ``p``, counted from the top edge.

Every stage named below is a register of its own, and the numbers of stages are part of the
specification because the read latency and the credit counts depend on them.

Micro-op link
-------------

The link register loads ``uop_data`` on every transfer (edge E0). The scoreboard looks at the
oldest micro-op taken and not yet issued, which is the head of the skid buffer, or the link
register when the buffer is empty. When the scoreboard does not issue the head, the link register
moves into the buffer on the next edge, so the buffer holds at most two micro-ops.

``uop_ready`` comes from a register. It is loaded with 1 when, after the edge, the buffer and the
link register together hold at most one micro-op. A micro-op taken on the next edge then still has
room if the scoreboard holds everything. When the scoreboard issues every cycle, the buffer stays
empty and the link takes one micro-op per cycle. The register's output is ANDed with the core
reset, so ``uop_ready`` falls as soon as ``rst_n`` falls.

Scoreboard
----------

The scoreboard issues at most one micro-op per cycle, in the order taken, into its issue register
(E1). It keeps the instructions in flight for each of the six lane streams, numbered as in
``spine_done``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - stream
     - name
     - used by
     - kept for each instruction in flight
   * - 0
     - FMA operands
     - FMA
     - ``va``, ``vb``, ``vc``
   * - 1
     - ALU operands
     - ALU
     - ``va``, ``vb``
   * - 2
     - store
     - STORE
     - ``va``
   * - 3
     - FMA results
     - FMA
     - ``vd``, instance number
   * - 4
     - ALU results
     - ALU
     - ``vd``, instance number
   * - 5
     - load
     - LOAD
     - ``vd``, instance number

An instruction is in flight in a stream from its issue until it has finished in all eight lanes
of that stream. An FMA or ALU instruction is therefore in flight in two streams, and leaves the
operand stream when its last operands have gone and the result stream when its last group is
written.

Hold rules
~~~~~~~~~~

The head is held, and everything behind it waits, when any of these is true:

- busy port: a stream that the micro-op uses already has two instructions in flight
- write after write: the micro-op writes a register (FMA, ALU, LOAD) that an instruction in flight
  in a result or load stream writes
- write after read: the micro-op writes a register that an instruction in flight in an operand or
  store stream reads

The rules use the state after the previous edge. An instruction leaves its stream on the edge at
the end of the cycle in which its last ``spine_done`` pulse reaches the scoreboard, so a micro-op
held on it issues in the next cycle. Because of the write-after-write rule, every register has at
most one writer in flight.

Chaining
~~~~~~~~

Each write stream numbers its instructions modulo 4, starting at 0 after reset and counting every
instruction issued to it. The lane micro-op carries this number as ``dest_instance``. A source is
chained when its register has a writer in flight at issue. Its tag is then ``chained = 1``, the
writer's stream (0 FMA, 1 ALU, 2 LOAD) and the writer's instance number. A source that the unit
does not read, and every source of a LOAD, gets a zero tag. A register that an instruction both
reads and writes (``vd = va``) is chained only to an earlier writer.

The lane resolves a tag against the writer stream's active and queued instructions. Four numbers
are enough because a stream holds at most two instructions in any lane and the scoreboard issues
a third only after the first has finished in all eight lanes.

Completion counting
~~~~~~~~~~~~~~~~~~~

Each lane pulses ``spine_done`` once for each instruction that it finishes in a stream, in issue
order. The scoreboard counts the pulses of each lane and stream that belong to instructions not
yet retired (0 to 2). When every lane has a count of at least 1 for a stream or a pulse arriving
in this cycle, the oldest instruction of that stream retires, and every count of that stream drops
by 1 on the same edge. A stream
retires at most one instruction per cycle.

Vector length and lane fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``vl`` above 256 is taken as 256. When such a micro-op issues, the scoreboard sets ``ERR_VL``
and, if it was clear, records the micro-op's tag in ``ERR_TAG`` (see :doc:`registers`). The lane
fields are computed from the limited length, with ``q = vl / 8`` and ``r = vl mod 8``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - ``count`` of lane ``k``
     - ``n(k) = q + 1`` when ``k < r``, else ``q`` (the same as ``(vl + 7 - k) / 8``)
   * - ``beats``
     - ``n(0)``, which is ``ceil(vl / 8)``
   * - ``dest_instance``
     - the write stream's instance number, 0 for a STORE

Broadcast
---------

Each pair has its own two micro-op registers, so that all eight lanes see ``spine_uop_valid`` in
the same cycle and load their lane micro-op register on E4.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register
     - placement
   * - E1
     - scoreboard issue register
     - top strip
   * - E2
     - broadcast stage 1, one per pair
     - pairs 3 and 4: near the monitor. Pairs 1 and 2: padding, next to stage 2.
   * - E3
     - broadcast stage 2, one per pair
     - spine, beside the pair
   * - E4
     - lane micro-op register
     - lane, inner edge

A stage holds the common fields and the two counts of its pair. The wire from the top strip to
pairs 3 and 4 is about 500 um and has to pass the monitor, so it is split at stage 1. For pairs 1
and 2 the stage 1 register is not needed for timing and only keeps the edge count equal.
Synthesis must keep the four stage 1 registers apart, although they hold the same common fields.

The ``spine_done`` pulses come back through two registers, one beside the pair and one next to the
top strip, before the scoreboard counts them.

Load data
---------

``ld_data`` is taken into the load input register in the top strip on the transfer edge T. Each
pair gets its 128 bits and a valid through two stages, on T + 1 and T + 2, and every lane loads the
beat into its own load input register on T + 3. Every beat goes to every lane.

The spine keeps one credit counter per lane, starting at ``LD_CREDITS``. A transfer takes one
credit from every lane, and a ``spine_ld_credit`` pulse gives one back after passing a register
beside the pair and one next to the top strip. ``ld_ready`` comes from a register, which is loaded
with 1 when every counter will still hold a credit after the edge, counting a transfer on that
edge whenever ``ld_ready`` is 1. This keeps ``ld_valid`` off the path into the register and costs
a cycle only when a lane is down to its last credit. ``ld_ready`` is ANDed with the core reset.

Credits needed
~~~~~~~~~~~~~~

A beat that transfers on edge T gets its credit back in time for a transfer on edge T + R, and one
beat per cycle needs ``R`` credits per lane. With ``L`` the edges from the lane's load input
register (T + 3) to the edge that loads its ``spine_ld_credit`` register:

- 3 edges from the transfer to the lane's input register
- ``L`` edges in the lane
- 3 edges back, the pair register, the register near the top and the counter with ``ld_ready``
- 1 edge to the next transfer

so ``R = 7 + L``. The lane pushes a beat into its load queue on T + 3 and pops it on the next
edge when the LOAD's write buffer has room, and loads its credit register on the pop edge itself
(see :doc:`lane`), so ``L = 1`` and ``R = 8``. At full rate the write buffer always has room,
because it holds two groups and each group is written in the load slot within four edges of
being complete. The ``LD_CREDITS`` of 12 therefore give one beat per cycle with four edges to
spare, which cover a write buffer that is briefly full.

Store data
----------

Each lane sends its store entries with ``spine_st_valid`` from a register on edge C. They pass a
register beside the pair (C + 1) and are written into that lane's store buffer on C + 2. There
are eight store buffers of ``ST_CREDITS`` entries, one per lane, and each sits beside its pair.
A buffer must hold every credit of its lane, because all entries in flight collect there while
``st_ready`` is low. Each buffer keeps a copy of its head entry in a head register, so that the
path up the spine starts from a flop.

When every buffer holds an entry and the skid register is empty, one entry of each buffer pops.
The eight head registers climb the spine in that cycle into the output stage under the ``st_*``
pins, which is an output register and a skid register. The output register drives ``st_valid``
and ``st_data`` and loads whenever it is empty or being taken, from the skid register if that
holds a beat and otherwise from the heads. A popped beat that finds the output register held
waits in the skid register, and the buffers pop no more until it has moved on. ``st_ready``
therefore reaches only the output stage, and the pop is decided from registers alone.
``st_valid`` is ANDed with the core reset.

Each pop sends a credit to every lane on ``spine_st_credit``, from a register loaded on the same
edge and then through two registers per pair, placed as the micro-op stages.

With ``st_ready`` at 1, an entry sent on edge C is written into the buffer on C + 2, pops in the
next cycle and reaches the output register on C + 3, where its credit register is loaded too.
The credit passes the two pair registers on C + 4 and C + 5 and is counted by the lane on C + 6,
which can send against it on C + 7. The round trip is therefore seven edges, and ``ST_CREDITS``
of 8 gives one entry per cycle with one edge to spare. The output and skid registers hold two
beats outside the credit count.

APB registers
-------------

The APB slave runs on ``pclk``. ``ID`` and ``STATUS`` are answered in the ``pclk`` domain.
``CTRL``, ``ERROR`` and the counters live in the core domain, and an access to them is passed over
with a four-phase request and acknowledge:

- the slave captures the address, write flag and write data, then raises the request
- the core side sees the request through two ``clk`` registers, performs the access, loads the
  read data and raises the acknowledge
- the slave sees the acknowledge through two ``pclk`` registers, takes the read data and drops the
  request, and the core side drops the acknowledge when it sees the request low

The address and write data are held in registers that do not change while the request is up. The
core side loads the read data and the error flag on the edge that raises the acknowledge, and the
acknowledge falls only once the core side sees the request low, in a core reset too, so the
answer stays unchanged until the slave has taken it or refused it. Only the two handshake bits
therefore need synchronizers. A new request waits until the acknowledge of the previous one is
seen low.

The core side takes a request only if it has seen the request low since its own reset. A request
that was already up when the core domain left reset and had no answer is answered with an error
and no access, so an access that overlaps a core reset never hangs and never writes after the
reset. A request answered before a core reset, of any length, keeps that answer: the core side
gives a request one answer.

``STATUS.CORE_RESET`` is the core synchronizer's output brought into ``pclk`` through ``vrf_sync``,
and ``STATUS.BUSY`` is a core-domain register brought over the same way. The slave refuses a
core-domain access at once while ``CORE_RESET`` is 1, and abandons one that is waiting when
``CORE_RESET`` rises before the answer is seen. The register map, the wait states and the outcomes are in
:doc:`registers`.

Resets and synchronizers
------------------------

``vrf_reset_sync`` has two registers that clear asynchronously when the pin falls and shift in 1
on the rising edges of their clock, so the output rises just after the second edge after the pin
rises. With ``test_mode`` at 1 the output follows the pin, so that scan controls the reset. These
four registers are the only ones with an asynchronous reset. Every other register has a
synchronous reset, taken on every edge while the synchronizer's output is low.

The core synchronizer's output goes to every lane as ``spine_rst_n``, over a buffer tree timed as
a one-cycle path from the synchronizer, so all eight lanes leave reset on the same edge as the
spine. While it is low, every valid and ready that the spine drives (``uop_ready``, ``ld_ready``,
``st_valid``, ``spine_uop_valid``, ``spine_ld_valid``, ``spine_st_credit``) is forced to 0
through a gate, without waiting for an edge.

``vrf_sync`` has two registers and no reset, so that a synchronizer keeps following its source
while its own domain is in reset and shows the true value on the first cycle after release.

Scan
----

``scan_in`` and ``scan_out`` are 37 bits. Lane ``k`` takes bits ``4k`` to ``4k+3``. Bits 32 to 35
are the spine's four ``clk`` chains and bit 36 the ``pclk`` chain. Scan is inserted after the
floorplan, so in the RTL bits 32 to 36 of ``scan_out`` are tied to 0 and the matching inputs are
unused. ``scan_en`` and ``test_mode`` go to every lane.

Pipe ports
----------

The FMA and ALU ports of lane ``k`` connect straight to bits ``[64k+63:64k]`` of the top's data
buses and bit ``k`` of its valid and ready buses, with no logic in the spine.
